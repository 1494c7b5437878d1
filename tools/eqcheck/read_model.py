"""Put the SRAM read model of sram_read_model.sv in place of every macro instance that it models, in
copies of a design's sources. Reads and rewrites the list of sources that prove_rev2.sh wrote."""

import os
import re
import sys


def main():
    model, listing, folder = sys.argv[1:4]
    macros = re.findall(r"^module\s+(\w+)_read\b", open(model).read(), re.M)
    if not macros:
        sys.exit(f"read_model: {model} models no macro")
    instance = re.compile(r"\b(" + "|".join(macros) + r")\b(?=\s*(?:#\s*\([^;]*?\)\s*)?[A-Za-z_]\w*\s*\()")

    os.makedirs(folder, exist_ok=True)
    files = []
    count = 0
    for name in open(listing).read().split():
        text = open(name).read()
        text, replaced = instance.subn(r"\1_read", text)
        if replaced:
            copy = os.path.join(folder, os.path.basename(name))
            if os.path.exists(copy):
                sys.exit(f"read_model: two sources named {os.path.basename(name)}")
            open(copy, "w").write(text)
            name = copy
            count += replaced
        files.append(name)
    if not count:
        sys.exit(f"read_model: no instance of {', '.join(macros)} in the sources of {listing}")

    # The model goes first, so that a source may instantiate it anywhere
    open(listing, "w").write("\n".join([os.path.realpath(model)] + files) + "\n")
    print(count)


if __name__ == "__main__":
    main()
