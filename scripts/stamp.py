#!/usr/bin/env python3
"""Write a content hash of the named files and words, touching the stamp only when it changes."""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        path = pathlib.Path(word)
        digest.update(word.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif word.startswith(("build/", "flow/", "constraints/", "rtl/", "tools/")):
            sys.exit(f"stamp: {word} is missing")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
