#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, what it is, the command that made it, the commit.

Usage: handoff_manifest.py HANDOFF_DIR FLOW_BUILD
"""
import fnmatch
import hashlib
import os
import subprocess
import sys

folder, flow_build = sys.argv[1], sys.argv[2]

# What each file is and the command that made it, by name
MODEL = ('openroad -exit scripts/handoff_model.tcl (HANDOFF_MODE=func, HANDOFF_CORNER=%s): '
         'write_timing_model on 6_final.odb with the SPEF and sdc/func.sdc, then '
         'python3 scripts/handoff_derate.py onto timing/model_func_*.tsv')
FILES = [
    ('algenib_cls.gds', 'Final layout with the kit\'s cells merged. The SRAM macros (fakeram_256x128, '
     'fakeram_256x64) and the sensor (thermal_droop_sensor) have no GDS and stay empty cells',
     'cp %s/6_final.gds (written by make finish: KLayout def2stream)' % flow_build),
    ('algenib_cls.lef', 'Abstract: outline, signal pins on their edges and layers, VDD, VSS and VDDA on M9, '
     'obstructions over the whole outline on every layer used',
     'openroad -exit scripts/handoff_views.tcl: write_abstract_lef -bloat_occupied_layers'),
    ('algenib_cls.v', 'Final netlist without supply pins, fill left out',
     'openroad -exit scripts/handoff_views.tcl: write_verilog -remove_cells FILLER*'),
    ('algenib_cls_pwr.v', 'Final netlist with VDD, VSS and VDDA pins, fill left out',
     'openroad -exit scripts/handoff_views.tcl: write_verilog -include_pwr_gnd -remove_cells FILLER*'),
    ('algenib_cls_pin_order.csv', 'Pin order: pin, direction, bus width, edge, layer, order along the edge, '
     'position (um)', 'openroad -exit scripts/handoff_views.tcl (scripts/pin_order.tcl)'),
    ('algenib_cls_ss.lib', 'Timing model at SS (0.63 V, 100 C), func mode, with the sign-off\'s derates', MODEL % 'SS'),
    ('algenib_cls_tt.lib', 'Timing model at TT (0.70 V, 25 C), func mode, with the sign-off\'s derates', MODEL % 'TT'),
    ('algenib_cls_ff.lib', 'Timing model at FF (0.77 V, 0 C), func mode, with the sign-off\'s derates', MODEL % 'FF'),
    ('spef/algenib_cls_*.spef', 'Parasitics of the final layout, the sign-off\'s own extraction '
     '(one extraction serves every corner)', 'ln -L %s/6_final_CORNER.spef (linked by make signoff '
     'from build/signoff/parasitics)' % flow_build),
    ('sdc/func.sdc', 'Functional mode constraints as the sign-off reads them', 'cp sdc/func.sdc'),
    ('sdc/shift.sdc', 'Scan shift mode constraints as the sign-off reads them', 'cp sdc/shift.sdc'),
    ('sdc/algenib_cls_latency_*.sdc', 'Mean clock insertion delay of core_clk, pclk and scan_clk at one '
     'corner, as set_clock_latency for a chip that times the block at its pins',
     'python3 scripts/handoff_manifest.py, from timing/clock_latency_*.tsv'),
    ('timing/clock_latency_*.tsv', 'Clock insertion delay at the registers (mean, least, most) per clock '
     'and corner, on the final database with the SPEF', 'openroad -exit scripts/handoff_model.tcl'),
    ('timing/flat_func_*.tsv', 'Worst setup and hold slack of every port on the final database, func mode',
     'openroad -exit scripts/handoff_model.tcl'),
    ('timing/reference_func_*.tsv', 'Clock arrival at the registers that sdc/func.sdc references its port '
     'delays to', 'openroad -exit scripts/handoff_model.tcl'),
    ('timing/model_func_*.tsv', 'Derated setup and hold constraint of every input and clock-to-out of every '
     'output, onto which the model\'s arcs are moved', 'openroad -exit scripts/handoff_model.tcl'),
    ('timing/algenib_cls_*_nominal.lib', 'Timing model as write_timing_model writes it, without the SDC\'s derates',
     'openroad -exit scripts/handoff_model.tcl: write_timing_model'),
    ('timing/sensor_func_*.tsv', 'Worst setup and hold slack of the sensor\'s droop warning, temperature code '
     'and enable, func mode', 'openroad -exit scripts/handoff_model.tcl'),
    ('timing/*.log', 'Logs of the model and latency sessions', 'openroad -exit scripts/handoff_model.tcl'),
    ('layout.txt', 'Dates and sizes of the final database and GDS that the hand-off was made from',
     'ls -lL (make handoff)'),
    ('extraction.txt', 'Dates and sizes of the SPEF that the hand-off was made from', 'ls -lL (make handoff)'),
    ('sensor/thermal_droop_sensor.lef', 'Sensor abstract', 'tclsh views/sensor_views.tcl (run in sensor/)'),
    ('sensor/thermal_droop_sensor_*.lib', 'Sensor timing view', 'tclsh views/sensor_views.tcl (run in sensor/)'),
    ('sensor/thermal_droop_sensor.sv', 'Sensor black-box stub (ports only)', 'cp rtl/thermal_droop_sensor.sv'),
    ('sensor/thermal_droop_sensor_model.sv', 'Sensor behavioural model', 'cp tb/thermal_droop_sensor_model.sv'),
    ('sensor/sensor_model_pkg.sv', 'Package that feeds the sensor model', 'cp tb/sensor_model_pkg.sv'),
    ('views.log', 'Log of the abstract, netlist and pin order session', 'openroad -exit scripts/handoff_views.tcl'),
]


def describe(name):
    for pattern, what, command in FILES:
        if fnmatch.fnmatch(name, pattern):
            return what, command
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


# Clock latency for the chip
latency = {}
for name in sorted(os.listdir(os.path.join(folder, 'timing'))):
    if name.startswith('clock_latency_') and name.endswith('.tsv'):
        with open(os.path.join(folder, 'timing', name)) as handle:
            next(handle)
            for line in handle:
                clock, corner, mean = line.split('\t')[:3]
                latency[(clock, corner)] = float(mean)
for corner in ('SS', 'TT', 'FF'):
    with open(os.path.join(folder, 'sdc', 'algenib_cls_latency_%s.sdc' % corner.lower()), 'w') as handle:
        handle.write('# Mean insertion delay of the clock trees of algenib_cls at %s, in ps, on the final layout with\n'
                     '# the sign-off extraction. For a chip that times the block as a black box at its pins; the\n'
                     '# Liberty models already contain it.\n' % corner)
        for clock in ('core_clk', 'pclk', 'scan_clk'):
            if (clock, corner) not in latency:
                sys.exit('handoff_manifest: no latency of %s at %s' % (clock, corner))
            handle.write('set_clock_latency %.1f [get_clocks %s]\n' % (latency[(clock, corner)], clock))

top = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True,
                       text=True, check=True).stdout.strip()
odb = os.path.join(flow_build, '6_final.odb')

rows = []
unknown = []
for root, folders, names in os.walk(folder):
    folders[:] = sorted(name for name in folders if name not in ('readback', 'planted'))
    for name in sorted(names):
        path = os.path.join(root, name)
        relative = os.path.relpath(path, folder)
        if relative == 'MANIFEST':
            continue
        found = describe(relative)
        if found is None:
            unknown.append(relative)
            continue
        rows.append((relative, os.path.getsize(path), digest(path)) + found)
if unknown:
    sys.exit('handoff_manifest: files with no entry: %s' % ' '.join(unknown))

with open(os.path.join(folder, 'MANIFEST'), 'w') as handle:
    handle.write('Hand-off of algenib_cls for chip integration\n\n')
    handle.write('commit: %s%s\n' % (top, ' with uncommitted changes' if dirty else ''))
    handle.write('final database: %s (sha256 %s)\n' % (odb, digest(odb)))
    handle.write('made by: make handoff FLOW_BUILD=%s HANDOFF_DIR=%s\n\n' % (flow_build, folder))
    for relative, size, sha, what, command in rows:
        handle.write('%s\n  %s\n  made by: %s\n  %d bytes, sha256 %s\n\n' % (relative, what, command, size, sha))
print('handoff_manifest: %d files in %s/MANIFEST' % (len(rows), folder))
