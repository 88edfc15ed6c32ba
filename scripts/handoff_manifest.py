#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : provenance and checksums of the hand-off
# ----------------------------------------------------------------------------
"""Usage: handoff_manifest.py HANDOFF SIGNOFF_ROOT LEVEL...

Prints the manifest of the views in HANDOFF: the commit, each level's
sign-off verdict, whether the files that run read are still the same, which
corners share one parasitics file, and the checksum of every file.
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


def main():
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
        report = json.load(open(os.path.join(signoff_root, level, "report.json")))
        inputs = report.get("inputs", {})
        moved = [path for path, digest in sorted(inputs.items())
                 if not os.path.exists(path) or checksum(path) != digest]
        print(f"{level} sign-off verdict: {report['verdict']}")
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
