#!/usr/bin/env python3
# ===========================================================================
# stamp.py -- content hash of a stage's inputs
# ===========================================================================
"""Rewrite a stamp file only when the content of its inputs changes.

Make compares dates, and a fresh checkout gives every file a new date, so
each stage depends on a stamp that changes with its inputs' content alone.
"""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
