#!/usr/bin/env python3
"""Hand-off views of each level"""

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_handoff import MANIFEST, checksum  # noqa: E402
from flat_timing import CheckError, liberty_files, shown  # noqa: E402

# Hand-off corner, the view step's name for it and the platform's
CORNERS = (("SS", "slow", "slow"), ("TT", "typ", "typical"), ("FF", "fast", "fast"))
SDC_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
BUILD_INPUTS = ("rtl", "constraints", "flow", "design.json")
IGNORED_WARNINGS = ("STA-1212", "Warning 1212")


def progress(text):
    print(f"handoff: {text}", flush=True)


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def commit_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=no", "--", *BUILD_INPUTS).splitlines()
    return {"commit": commit, "uncommitted": sorted(line[3:] for line in changed)}


def run_name(results):
    """The build folder that holds results/PLATFORM/DESIGN/VARIANT."""
    parts = Path(results).resolve().parts
    if "results" not in parts:
        raise CheckError(f"{results} is no flow results folder (no 'results' in its path)")
    index = len(parts) - 1 - parts[::-1].index("results")
    return parts[index - 1]


class Level:
    def __init__(self, text, stage):
        if "=" not in text or "," not in text:
            raise CheckError(f"--level {text!r}: use NAME=RESULTS_DIR,VIEWS_DIR")
        self.name, folders = text.split("=", 1)
        results, views = folders.split(",", 1)
        self.results = Path(results)
        self.views = Path(views)
        self.stage = stage
        self.database = self.results / f"{stage}.odb"
        self.run = run_name(self.results)
        self.constraints = ROOT / "constraints" / f"{self.name}.sdc"

    def copies(self):
        """(view, corner or mode, source, hand-off name) of every file copied as it is."""
        name, results, views = self.name, self.results, self.views
        rows = [("gds", "", results / f"{self.stage}.gds", f"{name}.gds"),
                ("netlist", "", results / f"{self.stage}.v", f"{name}.v"),
                ("lef", "", views / f"{name}.lef", f"{name}.lef")]
        rows += [("liberty", corner, views / f"{name}_{view}.lib", f"{name}_{corner}.lib")
                 for corner, view, _ in CORNERS]
        # The kit's extraction rules hold one RC corner, so one extraction serves every corner
        rows += [("spef", corner, results / f"{self.stage}.spef", f"{name}_{corner}.spef")
                 for corner, _, _ in CORNERS]
        return rows


def copy_views(level, target, problems):
    written = []
    database_time = level.database.stat().st_mtime
    for view, label, source, copy in level.copies():
        if not source.is_file():
            problems.append(f"{level.name}: missing {shown(source)}")
            progress(f"MISSING {shown(source)}")
            continue
        if source.stat().st_mtime < database_time:
            problems.append(f"{level.name}: {shown(source)} is older than {shown(level.database)}")
            progress(f"STALE {shown(source)}, older than the database")
            continue
        shutil.copyfile(source, target / copy)
        written.append((view, label, source, copy))
        progress(f"{level.name}/{copy} from {shown(source)}")
    return written


def run_tool(command, environment, log, timeout):
    environment = {key: value for key, value in {**os.environ, **environment}.items() if key != "FDTS_FLOW"}
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    if result.returncode:
        lines = [line for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
        return f"exit {result.returncode}: {(lines or ['no output'])[-1].strip()}"
    return None


def unexpected_warnings(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    return [line for line in lines if re.match(r"\[?(warning|error)", line.strip(), re.I)
            and not any(code in line for code in IGNORED_WARNINGS)]


def write_sdc(level, mode, target, libraries, logs, timeout):
    """Write one mode's SDC from the routed database, then read it back on the hand-off netlist."""
    sdc = target / f"{level.name}_{mode}.sdc"
    write_log = logs / f"{level.name}_{mode}_write.log"
    environment = {f"HANDOFF_{corner}_LIBS": " ".join(libraries[corner]) for corner in SDC_CORNERS}
    environment.update(HANDOFF_ODB=str(level.database.resolve()),
                       HANDOFF_SPEF=str((level.results / f"{level.stage}.spef").resolve()),
                       HANDOFF_SDC=str(level.constraints), HANDOFF_MODE=mode, HANDOFF_OUT=str(sdc.resolve()))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "flow" / "scripts" / "handoff_sdc.tcl")]
    error = run_tool(command, environment, write_log, timeout)
    if error or not sdc.is_file():
        return f"{sdc.name}: openroad {error or 'wrote no file'} (log {shown(write_log)})"

    check_log = logs / f"{level.name}_{mode}_read.log"
    environment = {"HANDOFF_LIBS": " ".join(libraries["SS"]), "HANDOFF_TOP": level.name,
                   "HANDOFF_NETLIST": str((target / f"{level.name}.v").resolve()),
                   "HANDOFF_SDC": str(sdc.resolve())}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "flow" / "scripts" / "handoff_sdc_check.tcl")]
    error = run_tool(command, environment, check_log, timeout)
    if error:
        return f"{sdc.name}: read back {error} (log {shown(check_log)})"
    warnings = unexpected_warnings(check_log)
    if warnings:
        return f"{sdc.name}: {len(warnings)} warnings on reading it back, first: {warnings[0].strip()}"
    return None


def sdc_tasks(levels, target_of, logs, jobs, timeout, problems):
    """Both modes of every level, two sessions at a time on one thread each."""
    libraries = {}
    for index, level in enumerate(levels):
        libraries[level.name] = {}
        for corner in SDC_CORNERS:
            platform = next(name for hand_off, _, name in CORNERS if hand_off == corner)
            files = liberty_files(platform)
            # A level instantiates the levels listed before it, so their hand-off Liberty is read too
            files += [str((target_of[lower.name] / f"{lower.name}_{corner}.lib").resolve())
                      for lower in levels[:index]]
            libraries[level.name][corner] = files

    tasks = [(level, mode) for level in levels for mode in MODES
             if level.constraints.is_file() and (target_of[level.name] / f"{level.name}.v").is_file()]
    for level in levels:
        if not level.constraints.is_file():
            problems.append(f"{level.name}: no constraints {shown(level.constraints)}")
    progress(f"writing {len(tasks)} SDC files, {jobs} at a time")
    written = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(write_sdc, level, mode, target_of[level.name], libraries[level.name], logs,
                               timeout): (level, mode) for level, mode in tasks}
        for future in concurrent.futures.as_completed(futures):
            level, mode = futures[future]
            error = future.result()
            if error:
                problems.append(f"{level.name}: {error}")
                progress(f"FAILED {error}")
            else:
                written.append((level, mode))
                progress(f"{level.name}/{level.name}_{mode}.sdc written and read back")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=RESULTS_DIR,VIEWS_DIR, lower levels first")
    parser.add_argument("--stage", default="6_final", help="stage whose database, GDS, netlist and SPEF are handed off")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="SDC sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool session")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    problems = []

    try:
        levels = [Level(text, arguments.stage) for text in arguments.level]
        state = commit_state()
    except CheckError as error:
        progress(f"FAIL {error}")
        return 1
    commit = state["commit"][:7] + (" with uncommitted build inputs" if state["uncommitted"] else "")
    progress(f"commit {commit}")

    # Start from an empty folder for every level
    out.mkdir(parents=True, exist_ok=True)
    logs = out / "logs"
    for stale in [out / MANIFEST, logs] + [out / level.name for level in levels]:
        if stale.is_dir():
            shutil.rmtree(stale)
        elif stale.exists():
            stale.unlink()
    logs.mkdir()

    # Copy the views as the flow wrote them
    target_of = {}
    copied = {}
    for level in levels:
        target_of[level.name] = out / level.name
        target_of[level.name].mkdir()
        if not level.database.is_file():
            problems.append(f"{level.name}: missing database {shown(level.database)}")
            progress(f"MISSING {shown(level.database)}")
            copied[level.name] = []
            continue
        progress(f"{level.name} from run {level.run}, database {shown(level.database)}")
        copied[level.name] = copy_views(level, target_of[level.name], problems)

    # Write the constraints of each mode
    try:
        modes = sdc_tasks([level for level in levels if level.database.is_file()], target_of, logs,
                          arguments.jobs, arguments.timeout, problems)
    except CheckError as error:
        problems.append(str(error))
        modes = []

    # List every file with its origin
    files = []
    for level in levels:
        if not level.database.is_file():
            continue
        origin = {"level": level.name, "run": level.run, "database": shown(level.database),
                  "database_sha256": checksum(level.database), "commit": commit}
        rows = [(view, label, shown(source), copy) for view, label, source, copy in copied[level.name]]
        rows += [("sdc", mode, shown(level.constraints), f"{level.name}_{mode}.sdc")
                 for written, mode in modes if written is level]
        for view, label, source, copy in rows:
            path = target_of[level.name] / copy
            files.append({"file": f"{level.name}/{copy}", "view": view, "corner_or_mode": label,
                          "bytes": path.stat().st_size, "sha256": checksum(path), "source": source, **origin})
    manifest = {
        "design": "Astilbe-FDTS",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
        "commit": state["commit"],
        "uncommitted_build_inputs": state["uncommitted"],
        "stage": arguments.stage,
        "spef_note": "one extraction (the kit's single RC corner) handed off under every corner's name",
        "sdc_note": "written by write_sdc from constraints/ with FDTS_FLOW unset, at SS and FF together",
        "logs": "logs",
        "problems": problems,
        "files": sorted(files, key=lambda entry: entry["file"]),
    }
    (out / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    progress(f"{len(files)} files listed in {shown(out / MANIFEST)}")

    for problem in problems:
        progress(f"FAIL {problem}")
    progress("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    started = time.monotonic()
    code = main()
    progress(f"{time.monotonic() - started:.0f} s")
    sys.exit(code)
