#!/usr/bin/env python3
"""Released layouts rebuilt"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\d+(?:\.\d+)+)\s+([0-9a-f]{64})\s+(\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True, type=Path)
    parser.add_argument("--folder", required=True, action="append", metavar="NAME=DIR",
                        help="a build folder, named as the first part of the listed paths")
    args = parser.parse_args()
    folders = {}
    for pair in args.folder:
        name, _, folder = pair.partition("=")
        if not name or not folder:
            print(f"check-releases: FAIL, --folder {pair} is not NAME=DIR")
            return 1
        folders[name] = Path(folder)

    # Read the released digests
    if not args.digests.is_file():
        print(f"check-releases: FAIL, {args.digests} is missing")
        return 1
    entries = []
    for number, line in enumerate(args.digests.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            print(f"check-releases: FAIL, line {number} of {args.digests} is not 'release digest file': {text}")
            return 1
        entries.append(match.groups())
    if not entries:
        print(f"check-releases: FAIL, {args.digests} lists no file")
        return 1

    # Compare each rebuilt file
    failed = 0
    for release, released, name in entries:
        folder, _, rest = name.partition("/")
        if folder not in folders or not rest:
            print(f"FAIL  release {release}  {name} names no build folder given ({', '.join(sorted(folders))})")
            failed += 1
            continue
        path = folders[folder] / rest
        if not path.is_file():
            print(f"FAIL  release {release}  {path} is missing")
            failed += 1
            continue
        built = digest(path)
        if built == released:
            print(f"PASS  release {release}  {path} is the released file ({built[:8]}...)")
        else:
            print(f"FAIL  release {release}  {path} differs from the released file: {built[:8]}... against {released[:8]}...")
            failed += 1

    if failed:
        print(f"check-releases: FAIL, {failed} of {len(entries)} files differ from the releases or are missing")
        return 1
    print(f"check-releases: PASS, {len(entries)} files equal the releases'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
