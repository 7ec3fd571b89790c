#!/usr/bin/env python3
"""Content stamp for a flow stage"""

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for argument in sys.argv[2:]:
        if argument.startswith("text:"):
            lines.append(f"{hashlib.sha256(argument.encode()).hexdigest()}  {argument}")
            continue
        path = pathlib.Path(argument)
        if not path.is_file():
            sys.exit(f"stamp: {argument} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {argument}")
    text = "\n".join(lines) + "\n"

    # Rewrite only on a change, so that make sees the old date otherwise
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
