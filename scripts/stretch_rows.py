#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Stretch the rows under a north-east keep-out box to a share of the die.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--keepout-height", type=float, required=True, help="height of the keep-out box in um")
parser.add_argument("--width-share", type=float, default=0.2, help="share of the die width that the keep-out keeps")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
width, height = (int(value) for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M).groups())
bottom = height - round(arguments.keepout_height * units)
end = round((1 - arguments.width_share) * width)
stretched = 0


def stretch(found):
    global stretched
    x, y, step = int(found.group(2)), int(found.group(3)), int(found.group(5))
    if y < bottom - round(3.78 * units) or x + int(found.group(4)) * step >= end:
        return found.group(0)
    stretched += 1
    return f"{found.group(1)} DO {(end - x) // step} BY 1 STEP {step} 0 ;"


text = re.sub(r"^(ROW \S+ \S+ (\d+) (\d+) \S+) DO (\d+) BY 1 STEP (\d+) 0 ;", stretch, text, flags=re.M)
if not stretched:
    sys.exit("no row under the keep-out to stretch")
open(arguments.out, "w").write(text)
print(f"{stretched} rows stretched to x {end / units:.2f}")
