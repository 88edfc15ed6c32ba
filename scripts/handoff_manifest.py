#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : provenance and checksums of the hand-off
# ----------------------------------------------------------------------------
"""Usage: handoff_manifest.py HANDOFF SIGNOFF_ROOT LEVEL...
       handoff_manifest.py --current SIGNOFF_ROOT LEVEL...

Prints the manifest of the views in HANDOFF: the commit, each level's
sign-off verdict, whether the files that run read are still the same, which
corners share one parasitics file, and the checksum of every file. With
--current, only checks that every layout, view and constraints file that
each level's sign-off run read is unchanged, and exits 1 if one is not.
"""
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def moved_inputs(signoff_root, level):
    """The files that the level's sign-off run read and that differ now"""
    report = json.load(open(os.path.join(signoff_root, level, "report.json")))
    inputs = report.get("inputs", {})
    moved = [path for path, digest in sorted(inputs.items())
             if not os.path.exists(path) or checksum(path) != digest]
    return report, inputs, moved


def check_current(signoff_root, levels):
    failures = 0
    for level in levels:
        try:
            _, inputs, moved = moved_inputs(signoff_root, level)
        except (OSError, ValueError) as error:
            print(f"FAIL hand-off: no sign-off run of {level}: {error}")
            failures += 1
            continue
        timed = [path for path in inputs if path.startswith(("build/", "constraints/"))]
        stale = [path for path in moved if path in timed]
        if not timed:
            print(f"FAIL hand-off: the sign-off run of {level} lists no layout or constraints it read")
            failures += 1
        elif stale:
            print(f"FAIL hand-off: {level} changed since its sign-off run, which read another {' '.join(stale)}")
            failures += 1
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--current":
        check_current(sys.argv[2], sys.argv[3:])
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    handoff, signoff_root, levels = sys.argv[1], sys.argv[2], sys.argv[3:]

    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    print(f"Made by make handoff from the layouts in build/ and commit {commit}"
          f"{', with local changes in the tree' if changed else ''}.")
    print()

    # Verdict of each level, and whether its inputs moved since
    for level in levels:
        report, inputs, moved = moved_inputs(signoff_root, level)
        source = "" if report.get("name") == level else f", configuration {report.get('name')}"
        print(f"{level} sign-off verdict: {report['verdict']}{source}")
        if moved:
            print(f"{level} files changed since that run: {' '.join(moved)}")
        else:
            print(f"{level} files read by that run: {len(inputs)}, all unchanged")

    # ASAP7 has one set of extraction rules, so the corners usually share one file
    for level in levels:
        common = os.path.join(handoff, level, f"{level}.spef.gz")
        if os.path.exists(common):
            print(f"{level} SS, TT and FF share {level}.spef.gz, since the kit has one set of extraction rules")
    print()

    for root, _, files in sorted(os.walk(handoff)):
        for name in sorted(files):
            path = os.path.join(root, name)
            if name != "MANIFEST.txt":
                print(f"{checksum(path)}  {os.path.relpath(path, handoff)}")


if __name__ == "__main__":
    main()
