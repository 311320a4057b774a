#!/usr/bin/env python3
"""Hand-off manifest check"""

import argparse
import hashlib
import json
import sys
import tempfile
from pathlib import Path

MANIFEST = "MANIFEST.json"
LEVELS = ("fdts_lane", "fdts_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
REQUIRED = (("gds", ("",)), ("lef", ("",)), ("netlist", ("",)), ("liberty", CORNERS), ("spef", CORNERS),
            ("sdc", MODES))
FIELDS = ("file", "view", "corner_or_mode", "bytes", "sha256", "level", "run", "database", "commit")


class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def fail(self, text):
        self.failures.append(text)
        if not self.quiet:
            print(f"FAIL  {text}", flush=True)

    def note(self, text):
        if not self.quiet:
            print(f"      {text}", flush=True)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def looks_like(view, level, path):
    """A quick look at the head and tail of a view, so that a file of the wrong kind shows."""
    with open(path, "rb") as handle:
        head = handle.read(1 << 16)
        handle.seek(max(0, path.stat().st_size - 4096))
        tail = handle.read()
    text = head.decode("latin-1")
    if view == "gds":
        return head[:4] == b"\x00\x06\x00\x02" and tail.endswith(b"\x00\x04\x04\x00")
    if view == "lef":
        return f"MACRO {level}\n" in text and b"END LIBRARY" in tail
    if view == "liberty":
        return text.lstrip().startswith("library") and f"cell ({level})" in text.replace('"', "")
    if view == "netlist":
        return f"module {level}" in text or f"module {level}" in tail.decode("latin-1")
    if view == "spef":
        return text.startswith("*SPEF") and f'*DESIGN "{level}"' in text
    if view == "sdc":
        return f"current_design {level}\n" in text and "create_clock" in text
    return False


def check(manifest_path, levels, report):
    manifest_path = Path(manifest_path)
    if not manifest_path.is_file():
        report.fail(f"no manifest {manifest_path}")
        return report.failures
    try:
        manifest = json.loads(manifest_path.read_text())
        entries = manifest["files"]
    except (ValueError, KeyError, TypeError) as error:
        report.fail(f"{manifest_path} cannot be read: {error}")
        return report.failures
    folder = manifest_path.parent

    # Check every listed file against its size and checksum
    listed = set()
    found = set()
    for entry in entries:
        absent = [field for field in FIELDS if field not in entry]
        if absent:
            report.fail(f"entry {entry.get('file', entry)} lacks {', '.join(absent)}")
            continue
        path = folder / entry["file"]
        listed.add(entry["file"])
        if not path.is_file():
            report.fail(f"{entry['file']}: listed but missing")
            continue
        size = path.stat().st_size
        if size == 0:
            report.fail(f"{entry['file']}: empty")
            continue
        if size != entry["bytes"]:
            report.fail(f"{entry['file']}: {size} bytes, the manifest lists {entry['bytes']}")
            continue
        if checksum(path) != entry["sha256"]:
            report.fail(f"{entry['file']}: checksum differs from the manifest")
            continue
        if not looks_like(entry["view"], entry["level"], path):
            report.fail(f"{entry['file']}: not a {entry['view']} view of {entry['level']}")
            continue
        found.add((entry["level"], entry["view"], entry["corner_or_mode"]))
        report.note(f"ok    {entry['file']} ({size:,} bytes, run {entry['run']}, {entry['commit']})")

    # Every level needs its full set of views
    for level in levels:
        for view, labels in REQUIRED:
            for label in labels:
                if (level, view, label) not in found:
                    report.fail(f"{level}: no good {view} view{' for ' + label if label else ''}")

    # Nothing may lie in the hand-off without a manifest entry
    logs = manifest.get("logs", "logs")
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and path != manifest_path and name not in listed and not name.startswith(logs + "/"):
            report.fail(f"{name}: in the hand-off but not in the manifest")
    for problem in manifest.get("problems", []):
        report.fail(f"the hand-off step reported: {problem}")
    return report.failures


def small_handoff(folder, levels):
    """A hand-off of tiny but well-formed views, for the self-test."""
    gds_tail = b"\x00\x04\x04\x00"
    bodies = {
        "gds": lambda level: b"\x00\x06\x00\x02\x02\x58" + gds_tail,
        "lef": lambda level: f"MACRO {level}\nEND {level}\nEND LIBRARY\n".encode(),
        "liberty": lambda level: f"library ({level}_x) {{\n  cell ({level}) {{\n  }}\n}}\n".encode(),
        "netlist": lambda level: f"module {level} ();\nendmodule\n".encode(),
        "spef": lambda level: f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n'.encode(),
        "sdc": lambda level: f"current_design {level}\ncreate_clock -period 1000 clk\n".encode(),
    }
    files = []
    for level in levels:
        (folder / level).mkdir(parents=True)
        for view, labels in REQUIRED:
            for label in labels:
                name = f"{level}/{level}_{view}{'_' + label if label else ''}"
                path = folder / name
                path.write_bytes(bodies[view](level))
                files.append({"file": name, "view": view, "corner_or_mode": label, "bytes": path.stat().st_size,
                              "sha256": checksum(path), "level": level, "run": "self_test",
                              "database": "none", "commit": "none"})
    manifest = folder / MANIFEST
    manifest.write_text(json.dumps({"files": files, "problems": []}, indent=2))
    return manifest


def self_test(levels):
    """Each bad hand-off must fail for its own reason, and the good one must pass."""
    cases = [
        ("a good hand-off", None, None),
        ("a view emptied", lambda folder: (folder / f"{levels[0]}/{levels[0]}_spef_TT").write_bytes(b""), "empty"),
        ("a view changed by one byte",
         lambda folder: (folder / f"{levels[-1]}/{levels[-1]}_lef").write_bytes(
             (folder / f"{levels[-1]}/{levels[-1]}_lef").read_bytes().replace(b"MACRO", b"MACRo")),
         "checksum differs"),
        ("a view removed", lambda folder: (folder / f"{levels[-1]}/{levels[-1]}_gds").unlink(), "listed but missing"),
        ("an SDC dropped from the manifest", lambda folder: drop_entry(folder, "_sdc_shift"), "no good sdc view"),
    ]
    passed = True
    for label, damage, expected in cases:
        with tempfile.TemporaryDirectory() as temporary:
            folder = Path(temporary)
            manifest = small_handoff(folder, levels)
            if damage:
                damage(folder)
            failures = check(manifest, levels, Report(quiet=True))
        if expected is None:
            good = not failures
            outcome = "passed" if good else f"failed: {failures[0]}"
        else:
            good = any(expected in failure for failure in failures)
            outcome = f"failed: {failures[0]}" if failures else "passed"
        print(f"self-test: {label}: {outcome} ({'as expected' if good else 'NOT AS EXPECTED'})", flush=True)
        passed &= good
    print(f"check_handoff self-test: {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def drop_entry(folder, suffix):
    manifest = folder / MANIFEST
    content = json.loads(manifest.read_text())
    dropped = [entry for entry in content["files"] if entry["file"].endswith(suffix)]
    content["files"] = [entry for entry in content["files"] if entry not in dropped]
    manifest.write_text(json.dumps(content))
    for entry in dropped:
        (folder / entry["file"]).unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", nargs="?", default=f"build/handoff/{MANIFEST}")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--self-test", action="store_true", help="check damaged small hand-offs, which must fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.levels) else 1
    print(f"check_handoff: {arguments.manifest}", flush=True)
    failures = check(arguments.manifest, arguments.levels, Report())
    print(f"check_handoff: {len(failures)} failures", flush=True)
    print(f"check_handoff: {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
