# Fill, final database, DEF for the GDS and the netlist (openroad -exit flow/finish.tcl)
source flow/libraries.tcl
source flow/settings.tcl

read_db $out/5_eco_clock.odb

# Fill in every gap, taps kept
# Decaps placed after routing can break spacing to the wires, so only fillers go in here.
# Each threshold flavor needs its own, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
