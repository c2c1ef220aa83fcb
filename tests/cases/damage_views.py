#!/usr/bin/env python3
# Writes two damaged copies of a revision's views for the acceptance's own test: lef/ has a
# Metal3 obstruction in the notch, lib/ has the setup value of iq0_data[0] (rising data, slow
# corner) 100 ps short. The other files are plain copies.
# usage: damage_views.py VIEWS_DIR OUT_DIR
import re
import shutil
import sys
from pathlib import Path

views, out = Path(sys.argv[1]), Path(sys.argv[2])
files = ["frd.lef", "frd_slow.lib", "frd_typ.lib", "frd_fast.lib"]
for case in ("lef", "lib"):
    (out / case).mkdir(parents=True, exist_ok=True)
    for name in files:
        shutil.copy(views / name, out / case / name)

lef = (views / "frd.lef").read_text()
damaged, count = re.subn(r"(\n    LAYER Metal3 ;\n)", r"\1      RECT 2000 1200 2010 1210 ;\n", lef, count=1)
if count != 1:
    sys.exit("damage_views.py: no Metal3 obstruction to extend")
(out / "lef" / "frd.lef").write_text(damaged)

liberty = (views / "frd_slow.lib").read_text()
pattern = r'(pin\("iq0_data\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)'
match = re.search(pattern, liberty, re.S)
if not match:
    sys.exit("damage_views.py: no setup value for iq0_data[0]")
value = float(match.group(2)) - 0.1
damaged = liberty[:match.start(2)] + f"{value:.5f}" + liberty[match.end(2):]
(out / "lib" / "frd_slow.lib").write_text(damaged)
