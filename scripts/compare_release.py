#!/usr/bin/env python3
"""Compares a release rebuild's files with the hashes of its record."""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64}|[0-9a-f]{16}) [ *](\S.*)$")
DATE = re.compile(rb"^\*DATE .*$", re.M)


def read_list(path, lengths):
    # hash and path of each line, and the lines that are not such a pair
    entries, problems = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return entries, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match or len(match.group(1)) not in lengths:
            problems.append(f"{path} line {number} is not a hash and a path: {line!r}")
            continue
        entries.append((match.group(1), match.group(2)))
    if not entries and not problems:
        problems.append(f"{path} lists no hashes")
    return entries, problems


def file_hash(path, empty_date):
    data = open(path, "rb").read()
    if empty_date:
        # the writer's own form from release 1.1 on, first line only
        data, count = DATE.subn(b'*DATE ""', data, count=1)
        if not count:
            raise ValueError("has no *DATE line")
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that the listed paths are relative to")
    parser.add_argument("--expected", required=True, help="expected hashes, in sha256sum format")
    parser.add_argument("--empty-spef-date", action="store_true",
                        help="hash each .spef file with its *DATE line emptied")
    parser.add_argument("--manifest", action="append", default=[],
                        help="hand-off MANIFEST that must list the expected files of its folder as built")
    parser.add_argument("--require", action="append", default=[], help="file that must exist")
    parser.add_argument("--name", default="compare-release")
    args = parser.parse_args()

    failed = 0
    checked = 0

    def report(ok, text):
        nonlocal failed, checked
        checked += 1
        failed += not ok
        print(f"{args.name}: {'PASS' if ok else 'FAIL'} {text}")

    expected, problems = read_list(args.expected, (16, 64))
    for problem in problems:
        report(False, problem)

    for digest, name in expected:
        path = os.path.join(args.build, name)
        normalise = args.empty_spef_date and name.endswith(".spef")
        try:
            built = file_hash(path, normalise)
        except FileNotFoundError:
            report(False, f"{name} is missing")
            continue
        except (OSError, ValueError) as error:
            report(False, f"{name} {getattr(error, 'strerror', None) or error}")
            continue
        note = " (*DATE line emptied)" if normalise else ""
        if built.startswith(digest):
            report(True, f"{name} {digest[:16]}{note}")
        else:
            report(False, f"{name} is {built[:len(digest)]}{note}, the record gives {digest}")

    # A MANIFEST must name exactly the expected files of its folder, with
    # their hashes as built (a SPEF with its date line as written).
    for name in args.manifest:
        folder = os.path.dirname(name)
        listed, problems = read_list(os.path.join(args.build, name), (64,))
        if problems:
            for problem in problems:
                report(False, problem)
            continue
        wanted = sorted(os.path.basename(path) for _, path in expected if os.path.dirname(path) == folder)
        names = sorted(path for _, path in listed)
        if names != wanted:
            extra = sorted(set(names) - set(wanted))
            absent = sorted(set(wanted) - set(names))
            report(False, f"{name} lists other files than the record: extra {extra or 'none'}, absent {absent or 'none'}")
            continue
        wrong = []
        for digest, path in listed:
            try:
                if file_hash(os.path.join(args.build, folder, path), False) != digest:
                    wrong.append(path)
            except OSError:
                wrong.append(path)
        if wrong:
            report(False, f"{name} does not hash its files as built: {' '.join(wrong)}")
        else:
            report(True, f"{name} lists the {len(listed)} files of the record with their hashes as built")

    for name in args.require:
        present = os.path.isfile(os.path.join(args.build, name))
        report(present, f"{name} {'is present' if present else 'is missing'}")

    if failed:
        print(f"{args.name}: FAIL {failed} of {checked} items differ from the record or are missing")
        return 1
    print(f"{args.name}: PASS {checked} of {checked} items as in the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
