#!/usr/bin/env python3
"""Hold the final DEFs of a build to the released layouts' committed sha256 sums."""

import argparse
import hashlib
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sums")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(pathlib.Path(args.sums).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+) (\S+) ([0-9a-f]{64})", line.strip())
        if not match:
            sys.exit(f"release-defs: line {number} of {args.sums} is not 'release path sha256': {line}")
        entries.append(match.groups())
    if not entries:
        sys.exit(f"release-defs: {args.sums} lists no release")

    failed = 0
    for release, path, expected in entries:
        def_path = pathlib.Path(args.build) / path
        if not def_path.is_file():
            print(f"FAIL release {release}: {def_path} missing")
            failed += 1
            continue
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        if digest == expected:
            print(f"release {release}: {def_path} equal ({digest[:8]})")
        else:
            print(f"FAIL release {release}: {def_path} is {digest[:8]}, released {expected[:8]}")
            failed += 1
    print(f"release-defs: {len(entries)} layouts, {failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
