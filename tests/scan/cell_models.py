#!/usr/bin/env python3
"""Copy of the kit's cell models for Verilator, with the timing checks' delayed signals tied.

The models clock their tables from delayed_CLK, delayed_RESET_B and so on, which only the
timing checks drive. Verilator drives those that $setuphold names but not those of $recrem,
so every reset would stay asserted. We drop the specify blocks and tie each delayed signal
to its pin, as a simulator does with the timing checks off.
"""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule\b", re.MULTILINE | re.DOTALL)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.DOTALL)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")


def tie_delayed(match):
    text = SPECIFY.sub("", match.group(0))
    pins = sorted(set(DELAYED.findall(text)))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    end = text.rindex("endmodule")
    return text[:end] + ties + text[end:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_MODELS.v OUT.v")
    source, target = sys.argv[1:]
    text = Path(source).read_text()
    copied, modules = MODULE.subn(tie_delayed, text)
    if modules == 0:
        sys.exit(f"cell_models: no module in {source}")
    if SPECIFY.search(copied) or "$setuphold" in copied:
        sys.exit(f"cell_models: a timing check is left in the copy of {source}")
    Path(target).write_text(copied)
    print(f"cell_models: {modules} cells from {source}")


if __name__ == "__main__":
    main()
