#!/usr/bin/env python3
"""Rewrite a stage key file only when the content hash of the stage's inputs changes."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2 or "--" not in sys.argv:
        sys.exit("usage: stage_key.py KEY_FILE INPUT... -- SETTING...")
    split = sys.argv.index("--")
    key_file = Path(sys.argv[1])
    inputs, settings = sys.argv[2:split], sys.argv[split + 1:]

    digest = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_key.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(b"\1" + setting.encode())

    key = digest.hexdigest() + "\n"
    if not key_file.is_file() or key_file.read_text() != key:
        key_file.parent.mkdir(parents=True, exist_ok=True)
        key_file.write_text(key)
        print(f"stage_key.py: {key_file.stem} inputs changed")


if __name__ == "__main__":
    main()
