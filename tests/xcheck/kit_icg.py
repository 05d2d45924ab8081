#!/usr/bin/env python3

import re
import sys

# Only the clock gate, the top's lock-up latch and their latch primitive are
# copied. The whole SEQ file draws "sorry" messages from Icarus on the
# edge-sensitive ifnone paths of DFFASRHQNx1, and the check reads every
# compiler message as a miss.
CELLS = ("ICGx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R")
PRIMITIVE = "altos_latch"
# the kit file's own time unit, which the cell's specify block assumes
TIMESCALE = "`timescale 1ns/10ps"


def fail(message):
    print(f"kit_icg.py: {message}", file=sys.stderr)
    sys.exit(1)


# from "opener name" to the first closer after it
def block(text, opener, name, closer):
    pattern = rf"^{opener}\s+{re.escape(name)}\b.*?^{closer}\b"
    found = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if found is None:
        fail(f"no {opener} {name} in the kit model")
    return found.group(0)


def main():
    if len(sys.argv) != 3:
        fail("usage: kit_icg.py KIT_SEQ_VERILOG OUTPUT")
    source, output = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read the kit model: {error}")
    parts = [
        f"// Run-time copy of {PRIMITIVE} and {', '.join(CELLS)} from {source}",
        "// written by tests/xcheck/kit_icg.py; not a project file.",
        TIMESCALE,
        block(text, "primitive", PRIMITIVE, "endprimitive"),
    ]
    for cell in CELLS:
        parts += ["`celldefine", block(text, "module", cell, "endmodule"), "`endcelldefine"]
    parts.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(parts))


if __name__ == "__main__":
    main()
