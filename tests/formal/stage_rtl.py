#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

SIMULATION_CHECK = re.compile(r"assert \([^;]*?\)\s*else \$error\([^;]*\);", re.S)


def copy_module(tile, out, module, name, check):
    text = (tile / f"{module}.sv").read_text()
    if check:
        end = text.rindex("endmodule")
        text = text[:end] + pathlib.Path(check).read_text().lstrip("\n") + text[end + len("endmodule"):]
    text, count = SIMULATION_CHECK.subn("begin end", text)
    if count == 0:
        sys.exit(f"stage_rtl: no simulation check found in the source of {name}")
    (out / name).write_text(text)


def write_stubs(tile, out, name, modules):
    stubs = []
    for module in modules:
        text = (tile / f"{module}.sv").read_text()
        start = text.index(f"module {module}")
        stubs.append(text[start:text.index("\n);", start) + 4] + "\nendmodule\n")
    (out / name).write_text("\n".join(stubs))


def main():
    parser = argparse.ArgumentParser(
        description="Copies of tile modules for a proof: without their simulation checks, "
                    "with a check at the end, or with only their ports.")
    parser.add_argument("tile", type=pathlib.Path, help="folder of the tile's RTL")
    parser.add_argument("out", type=pathlib.Path, help="build folder of the proof")
    parser.add_argument("--copy", nargs="+", action="append", default=[],
                        metavar="ARG", help="MODULE NAME [CHECK]: the module as NAME, CHECK inserted before endmodule")
    parser.add_argument("--stubs", nargs="+", metavar="ARG",
                        help="NAME MODULE...: the modules' ports alone, in one file NAME")
    arguments = parser.parse_args()
    for entry in arguments.copy:
        if len(entry) not in (2, 3):
            parser.error("--copy takes MODULE NAME [CHECK]")
        copy_module(arguments.tile, arguments.out, entry[0], entry[1], entry[2] if len(entry) == 3 else None)
    if arguments.stubs:
        write_stubs(arguments.tile, arguments.out, arguments.stubs[0], arguments.stubs[1:])


if __name__ == "__main__":
    main()
