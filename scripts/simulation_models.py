#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# A cell marked as a library cell, or holding timing paths, is dumped as one point without its pins.
# The copies drop both, and the delayed inputs that the timing checks drove follow their pins at once,
# as they do in a run without timing paths.
DELAYED = re.compile(r"\bdelayed_(\w+)")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
MODULE = re.compile(r"^module\b.*?^endmodule\b", re.M | re.S)


def convert(text):
    text = re.sub(r"^\s*`(end)?celldefine\b[^\n]*\n", "", text, flags=re.M)

    def tie(match):
        body = match.group(0)
        names = sorted({name for block in SPECIFY.findall(body) for name in DELAYED.findall(block)})
        body = SPECIFY.sub("", body)
        ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
        return body[: -len("endmodule")] + ties + "endmodule"

    return MODULE.sub(tie, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", type=pathlib.Path, help="folder of the kit's RVT cell models")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--flavour", action="append", default=["R"],
                        help="suffix of a further flavour whose cells share the RVT models' function, such as SL")
    options = parser.parse_args()

    sources = sorted(options.models.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"FAIL  no cell models in {options.models}")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        family = source.name.split("_")[1]
        text = convert(source.read_text())
        for flavour in options.flavour:
            if flavour == "R":
                copy = text
            elif family == "SEQ":
                continue
            else:
                # User primitives are global, so a second flavour reuses those of the first.
                copy = PRIMITIVE.sub("", text)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            (options.out / f"{family}_{flavour}.v").write_text(copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
