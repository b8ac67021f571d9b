#!/usr/bin/env python3
"""A copy of the hand-off folder with one bad view, for the read-back to fail on.

Usage: handoff_plant.py HANDOFF_DIR PLANTED_DIR

Every file is linked, except the SS model, whose setup arc from desc_valid is made 20 ps
later in both of its constraint tables.
"""
import os
import re
import shutil
import sys

source, planted = sys.argv[1], sys.argv[2]
shutil.rmtree(planted, ignore_errors=True)
os.makedirs(planted)
for name in os.listdir(source):
    path = os.path.join(source, name)
    if name in ('readback', 'planted') or name.endswith('.log'):
        continue
    os.symlink(os.path.abspath(path), os.path.join(planted, name))

model = os.path.join(planted, 'algenib_cls_ss.lib')
os.unlink(model)
text = open(os.path.join(source, 'algenib_cls_ss.lib')).read()
pin = re.search(r'pin\("desc_valid"\) \{.*?\n    \}', text, re.S)
arc = re.search(r'timing_type : setup_rising;.*?\n      \}', pin.group(0), re.S)
if not pin or not arc:
    sys.exit('handoff_plant: no setup arc on desc_valid in algenib_cls_ss.lib')


def later(match):
    return 'values("%.5f")' % (float(match.group(1)) + 20.0)


shifted, count = re.subn(r'values\("(-?[0-9.]+)"\)', later, arc.group(0))
if count != 2:
    sys.exit('handoff_plant: expected a rise and a fall constraint, found %d' % count)
start = pin.start() + arc.start()
text = text[:start] + shifted + text[start + len(arc.group(0)):]
open(model, 'w').write(text)
print('handoff_plant: %s, desc_valid setup arc 20 ps later in algenib_cls_ss.lib' % planted)
