#!/usr/bin/env python3
"""Moves the arcs of a nominal timing model onto the sign-off's derated port figures.

Usage: handoff_derate.py NOMINAL_LIB FIGURES_TSV SDC OUTPUT_LIB

FIGURES_TSV (from scripts/handoff_model.tcl) gives each port's setup and hold constraint and
each output's clock-to-out, with the SDC's derates, at the SDC's output load. Both constraint
tables of an input's setup or hold arc move by the same amount, so that the larger equals the
figure, and an output's cell_rise and cell_fall tables move so that the larger of the two,
read at the SDC's load plus the pin's own capacitance, equals its figure. Transitions stay.
"""
import bisect
import re
import sys

nominal, figures_path, sdc, output = sys.argv[1:5]
text = open(nominal).read()

load = re.findall(r'^set_load\s+([0-9.]+)\s+\[all_outputs\]', open(sdc).read(), re.M)
if len(load) != 1:
    sys.exit('handoff_derate: expected one "set_load N [all_outputs]" in %s' % sdc)
load = float(load[0])

figures = {}
with open(figures_path) as handle:
    next(handle)
    for line in handle:
        port, arc, value = line.rstrip('\n').split('\t')
        figures[(port, arc)] = float(value)


def numbers(body):
    return [float(value) for value in body.split(',')]


def interpolate(index, values, at):
    place = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (at - low) / (high - low)


def shifted(group, tables, shift):
    def move(match):
        if match.group(1) not in tables:
            return match.group(0)
        values = ','.join('%.5f' % (value + shift) for value in numbers(match.group(3)))
        return '%s%svalues("%s")' % (match.group(1), match.group(2), values)
    return re.sub(r'(\w+)(\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)', move, group)


moved = {'setup': 0, 'hold': 0, 'clock_to_out': 0}
used = set()


def derate_pin(match):
    name, body = match.group(1), match.group(2)
    capacitance = float(re.search(r'capacitance : ([0-9.]+);', body).group(1))

    def derate_group(group_match):
        group = group_match.group(0)
        kind = re.search(r'timing_type : (\w+);', group).group(1)
        if kind in ('setup_rising', 'hold_rising'):
            arc = kind.split('_')[0]
            if (name, arc) not in figures:
                return group
            values = [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("([^"]*)"\)', group)]
            if len(values) != 2:
                sys.exit('handoff_derate: %s %s has %d constraint tables' % (name, arc, len(values)))
            shift = figures[(name, arc)] - max(values)
        elif kind == 'rising_edge':
            arc = 'clock_to_out'
            if (name, arc) not in figures:
                return group
            at = []
            for table in ('cell_rise', 'cell_fall'):
                found = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', group)
                if not found:
                    sys.exit('handoff_derate: %s has no %s table' % (name, table))
                at.append(interpolate(numbers(found.group(1)), numbers(found.group(2)), load + capacitance))
            shift = figures[(name, arc)] - max(at)
        else:
            return group
        used.add((name, arc))
        moved[arc] += 1
        tables = ('rise_constraint', 'fall_constraint') if arc != 'clock_to_out' else ('cell_rise', 'cell_fall')
        return shifted(group, tables, shift)

    body = re.sub(r'      timing\(\) \{.*?\n      \}', derate_group, body, flags=re.S)
    return 'pin("%s") {%s\n    }' % (name, body)


text = re.sub(r'pin\("([^"]+)"\) \{(.*?)\n    \}', derate_pin, text, flags=re.S)
unused = sorted(set(figures) - used)
if unused:
    sys.exit('handoff_derate: no arc in the model for %s' % ', '.join('%s %s' % key for key in unused[:10]))
open(output, 'w').write(text)
print('handoff_derate: %s from %s: %d setup, %d hold and %d clock-to-out arcs moved onto the derated figures'
      % (output, nominal, moved['setup'], moved['hold'], moved['clock_to_out']))
