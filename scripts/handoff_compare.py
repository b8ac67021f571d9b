#!/usr/bin/env python3
"""Port timing of the hand-off models against the netlist's, at each corner.

Usage: handoff_compare.py HANDOFF_DIR

Both sides read sdc/func.sdc from the hand-off folder. readback/flat_CORNER.tsv holds each
port's worst slack on the netlist with the sign-off's SPEF, readback/model_CORNER.tsv the same
on the corner's model in a one-instance top, whose instance is not derated again. The SDC
counts every port delay from the clock's arrival at a register inside the block
(-reference_pin). The top has no such register, so there the delays count from the clock's
arrival at the model's clock pin. The two arrivals are in reference_CORNER.tsv and
model_reference_CORNER.tsv, and the model's slack is moved by their difference: an input's
setup slack less the difference of the late arrivals, an input's hold slack plus that of the
early arrivals, an output's setup slack plus that of the late arrivals. What is compared is
then the model's setup and hold constraint of each input and the clock-to-out of each output
against the same figures of the netlist. Output hold is printed, not judged, because the model
has one clock-to-out per edge, the late one. Ports bounded only by set_max_delay (the resets)
are listed, not judged either. Any missing file or unparsed figure, or a difference over 5 ps, fails.
"""
import csv
import os
import sys

TOLERANCE_PS = 5.0
folder = sys.argv[1]
readback = os.path.join(folder, 'readback')
failures = []


def table(name):
    path = os.path.join(readback, name)
    if not os.path.exists(path):
        failures.append('missing %s' % path)
        return None
    with open(path) as handle:
        return {row['port']: row for row in csv.DictReader(handle, delimiter='\t')}


def number(text, where):
    if text in ('', None):
        return None
    try:
        return float(text)
    except ValueError:
        failures.append('unparsed figure %r in %s' % (text, where))
        return None


for corner in ('ss', 'tt', 'ff'):
    flat = table('flat_%s.tsv' % corner)
    model = table('model_%s.tsv' % corner)
    references = {}
    for side in ('reference', 'model_reference'):
        path = os.path.join(readback, '%s_%s.tsv' % (side, corner))
        if os.path.exists(path):
            with open(path) as handle:
                references[side] = {row['clock']: row for row in csv.DictReader(handle, delimiter='\t')}
    if flat is None or model is None or len(references) != 2:
        failures.append('%s: no figures to compare' % corner.upper())
        continue

    judged = 0
    worst = (0.0, '')
    unjudged = []
    loose = (0.0, '')
    for port, row in sorted(flat.items()):
        if port not in model:
            failures.append('%s: %s is not in the model' % (corner.upper(), port))
            continue
        clock = row['clock']
        if not clock:
            if row['setup_ps'] or row['hold_ps']:
                unjudged.append(port)
            continue
        if any(clock not in side for side in references.values()):
            failures.append('%s: no reference arrival of %s' % (corner.upper(), clock))
            continue
        early = (number(references['reference'][clock]['early_ps'], 'reference')
                 - number(references['model_reference'][clock]['early_ps'], 'model reference'))
        late = (number(references['reference'][clock]['late_ps'], 'reference')
                - number(references['model_reference'][clock]['late_ps'], 'model reference'))
        if row['direction'] == 'input':
            checks = (('setup', -late), ('hold', early))
        else:
            checks = (('setup', late),)
        for check, offset in checks:
            netlist = number(row[check + '_ps'], 'flat %s %s' % (corner, port))
            timed = number(model[port][check + '_ps'], 'model %s %s' % (corner, port))
            if netlist is None and timed is None:
                continue
            if netlist is None or timed is None:
                failures.append('%s: %s %s timed in one view only' % (corner.upper(), port, check))
                continue
            difference = timed + offset - netlist
            judged += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, '%s %s' % (port, check))
            if abs(difference) > TOLERANCE_PS:
                failures.append('%s: %s %s netlist %.1f ps, model %.1f ps (%+.1f)'
                                % (corner.upper(), port, check, netlist, timed + offset, difference))
        if row['direction'] == 'output' and row['hold_ps'] and model[port]['hold_ps']:
            difference = float(model[port]['hold_ps']) - early - float(row['hold_ps'])
            if abs(difference) > abs(loose[0]):
                loose = (difference, port)
    print('readback %s: %d port checks, largest difference %+.2f ps (%s); not judged: output hold '
          '(largest difference %+.1f ps, %s), %s'
          % (corner.upper(), judged, worst[0], worst[1], loose[0], loose[1], ' '.join(unjudged) or 'no other port'))
    if judged == 0:
        failures.append('%s: no port compared' % corner.upper())

for failure in failures[:40]:
    print('FAIL readback: ' + failure)
if len(failures) > 40:
    print('FAIL readback: %d more' % (len(failures) - 40))
print('readback: %s' % ('FAIL' if failures else 'PASS'))
sys.exit(1 if failures else 0)
