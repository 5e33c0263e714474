#!/usr/bin/env python3
"""Write the outline and pins of a DEF as a DEF of their own."""
import hashlib
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: def_pins.py LAYOUT.def SOURCE_NAME OUT.def")
    layout, source, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    data = layout.read_bytes()
    lines = data.decode().splitlines()

    head = [line for line in lines[:60]
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line)]
    if len(head) != 6:
        sys.exit(f"{layout}: header lines {len(head)} of 6")
    start = next((k for k, line in enumerate(lines) if line.startswith("PINS ")), None)
    if start is None:
        sys.exit(f"{layout}: no PINS section")
    end = next(k for k in range(start, len(lines)) if lines[k].startswith("END PINS"))

    pins = lines[start + 1:end]
    count = sum(1 for line in pins if line.lstrip().startswith("- "))
    if count == 0:
        sys.exit(f"{layout}: no pin")

    text = [f"# outline and pins of {source}, md5 {hashlib.md5(data).hexdigest()},",
            "# written by scripts/def_pins.py", *head, f"PINS {count} ;", *pins, "END PINS", "END DESIGN", ""]
    out.write_text("\n".join(text))
    print(f"{out}: {count} pins")


if __name__ == "__main__":
    main()
