include = "signoff/algenib_cls.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_model_pkg.sv", "tb/thermal_droop_sensor_model.sv"]

# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]"]
reason = "descriptor bits 107:96 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit above bit 11"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the bridge decides an access at the end of its setup phase and answers with a registered pready, which falls in the access phase"

# Lockup latch of the scan chain that passes from the APB tree to the core tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the APB clock tree to the core tree"

# Scan flops and chains are added to the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Registers that synthesis replaces
# Each is loaded with one value only (the event's session field, bits of resume states
# that every state loading them shares), or equals count[COUNT_COMMITTED] (tos_apply).
[[retimed]]
registers = ["parser_event[18]", "parser_event[19]", "parser_event[20]", "parser_event[21]",
  "parser_event[22]", "parser_event[23]", "parser_event[24]", "parser_event[25]",
  "parser_event[26]", "parser_event[27]", "u_update_engine.push_resume[1]",
  "u_update_engine.push_resume[3]", "u_update_engine.push_resume[4]",
  "u_update_engine.push_resume[6]", "u_update_engine.search_resume[2]",
  "u_update_engine.tos_apply", "u_update_engine.u_key_table.modify_resume[2]",
  "u_update_engine.u_key_table.modify_resume[4]", "u_update_engine.u_seid_table.modify_resume[0]",
  "u_update_engine.u_seid_table.modify_resume[2]", "u_update_engine.u_seid_table.modify_resume[4]",
  "u_update_engine.push_resume[5]", "u_update_engine.search_resume[3]", "u_update_engine.search_resume[4]",
  "u_update_engine.search_resume[5]", "u_update_engine.search_resume[6]",
  "u_update_engine.u_key_table.modify_resume[0]", "u_update_engine.u_key_table.modify_resume[3]",
  "u_update_engine.u_seid_table.modify_resume[3]", "parser_event[30]", "u_lookup_front.p1_valid"]
reason = "synthesis replaces each by a constant or by an equal register, since it is only ever loaded with one value, equals count[COUNT_COMMITTED], equals another bit of the event kind (parser_event[30] and [29]) or is loaded like descriptor_pulse (p1_valid)"

# Clock-domain crossings between core_clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_core_regs.ack_toggle", "u_core_regs.irq", "u_sensor_ctrl.acknowledge_toggle", "u_sensor_ctrl.request_toggle", "u_update_engine.init_done"]
reason = "request and acknowledge toggles of the APB and temperature handshakes, the interrupt level and init_done, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_addr"]
to = ["u_core_regs.access_write", "u_core_regs.access_wdata", "u_core_regs.access_addr"]
reason = "the bridge holds the access until the acknowledge, and the core captures it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_error", "u_core_regs.ack_rdata"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
reason = "the core holds the answer until the next request, and the bridge captures it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_ctrl.code_held"]
to = ["u_sensor_ctrl.temperature"]
reason = "the code is held until the acknowledge, and the APB side captures it on the synchronized request toggle"

# Asynchronous resets, each released through its own synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.synced", "u_core_reset_to_apb.meta", "u_core_reset_to_apb.synced"]
modes = ["func"]
reason = "core_rst_n is asynchronous and reaches only the reset synchronizers of both domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.synced", "u_apb_reset_to_core.meta", "u_apb_reset_to_core.synced"]
modes = ["func"]
reason = "presetn is asynchronous and reaches only the reset synchronizers of both domains"

# VDD and VSS are fed at their bumps; VDDA at its own strap, which is its block pin
# Generated by scripts/power_sources.tcl: 60 VDD and 59 VSS bumps, up to three points on the M9 strap under each pad
[power]
sources.VDD = [
  ["M9", 9.480, 6.500],
  ["M9", 9.480, 12.500],
  ["M9", 9.480, 18.500],
  ["M9", 9.480, 56.500],
  ["M9", 9.480, 62.500],
  ["M9", 9.480, 68.500],
  ["M9", 9.480, 106.500],
  ["M9", 9.480, 112.500],
  ["M9", 9.480, 118.500],
  ["M9", 9.480, 156.500],
  ["M9", 9.480, 162.500],
  ["M9", 9.480, 168.500],
  ["M9", 34.480, 31.500],
  ["M9", 34.480, 37.500],
  ["M9", 34.480, 43.500],
  ["M9", 34.480, 81.500],
  ["M9", 34.480, 87.500],
  ["M9", 34.480, 93.500],
  ["M9", 34.480, 131.500],
  ["M9", 34.480, 137.500],
  ["M9", 34.480, 143.500],
  ["M9", 34.480, 181.500],
  ["M9", 34.480, 187.159],
  ["M9", 59.480, 6.500],
  ["M9", 59.480, 12.500],
  ["M9", 59.480, 18.500],
  ["M9", 59.480, 56.500],
  ["M9", 59.480, 62.500],
  ["M9", 59.480, 68.500],
  ["M9", 59.480, 106.500],
  ["M9", 59.480, 112.500],
  ["M9", 59.480, 118.500],
  ["M9", 59.480, 156.500],
  ["M9", 59.480, 162.500],
  ["M9", 59.480, 168.500],
  ["M9", 84.480, 31.500],
  ["M9", 84.480, 37.500],
  ["M9", 84.480, 43.500],
  ["M9", 84.480, 81.500],
  ["M9", 84.480, 87.500],
  ["M9", 84.480, 93.500],
  ["M9", 84.480, 131.500],
  ["M9", 84.480, 137.500],
  ["M9", 84.480, 143.500],
  ["M9", 84.480, 181.500],
  ["M9", 84.480, 187.159],
  ["M9", 109.480, 6.500],
  ["M9", 109.480, 12.500],
  ["M9", 109.480, 18.500],
  ["M9", 109.480, 56.500],
  ["M9", 109.480, 62.500],
  ["M9", 109.480, 68.500],
  ["M9", 109.480, 106.500],
  ["M9", 109.480, 112.500],
  ["M9", 109.480, 118.500],
  ["M9", 109.480, 156.500],
  ["M9", 109.480, 162.500],
  ["M9", 109.480, 168.500],
  ["M9", 134.480, 31.500],
  ["M9", 134.480, 37.500],
  ["M9", 134.480, 43.500],
  ["M9", 134.480, 81.500],
  ["M9", 134.480, 87.500],
  ["M9", 134.480, 93.500],
  ["M9", 134.480, 131.500],
  ["M9", 134.480, 137.500],
  ["M9", 134.480, 143.500],
  ["M9", 134.480, 181.500],
  ["M9", 134.480, 187.159],
  ["M9", 159.480, 6.500],
  ["M9", 159.480, 12.500],
  ["M9", 159.480, 18.500],
  ["M9", 159.480, 56.500],
  ["M9", 159.480, 62.500],
  ["M9", 159.480, 68.500],
  ["M9", 159.480, 106.500],
  ["M9", 159.480, 112.500],
  ["M9", 159.480, 118.500],
  ["M9", 159.480, 156.500],
  ["M9", 159.480, 162.500],
  ["M9", 159.480, 168.500],
  ["M9", 184.480, 31.500],
  ["M9", 184.480, 37.500],
  ["M9", 184.480, 43.500],
  ["M9", 184.480, 81.500],
  ["M9", 184.480, 87.500],
  ["M9", 184.480, 93.500],
  ["M9", 184.480, 131.500],
  ["M9", 184.480, 137.500],
  ["M9", 184.480, 143.500],
  ["M9", 184.480, 181.500],
  ["M9", 184.480, 187.159],
  ["M9", 209.480, 6.500],
  ["M9", 209.480, 12.500],
  ["M9", 209.480, 18.500],
  ["M9", 209.480, 56.500],
  ["M9", 209.480, 62.500],
  ["M9", 209.480, 68.500],
  ["M9", 209.480, 106.500],
  ["M9", 209.480, 112.500],
  ["M9", 209.480, 118.500],
  ["M9", 209.480, 156.500],
  ["M9", 209.480, 162.500],
  ["M9", 209.480, 168.500],
  ["M9", 234.480, 31.500],
  ["M9", 234.480, 37.500],
  ["M9", 234.480, 43.500],
  ["M9", 234.480, 81.500],
  ["M9", 234.480, 87.500],
  ["M9", 234.480, 93.500],
  ["M9", 234.480, 131.500],
  ["M9", 234.480, 137.500],
  ["M9", 234.480, 143.500],
  ["M9", 234.480, 181.500],
  ["M9", 234.480, 187.159],
  ["M9", 259.480, 6.500],
  ["M9", 259.480, 12.500],
  ["M9", 259.480, 18.500],
  ["M9", 259.480, 56.500],
  ["M9", 259.480, 62.500],
  ["M9", 259.480, 68.500],
  ["M9", 259.480, 106.500],
  ["M9", 259.480, 112.500],
  ["M9", 259.480, 118.500],
  ["M9", 259.480, 156.500],
  ["M9", 259.480, 162.500],
  ["M9", 259.480, 168.500],
  ["M9", 284.480, 31.500],
  ["M9", 284.480, 37.500],
  ["M9", 284.480, 43.500],
  ["M9", 284.480, 81.500],
  ["M9", 284.480, 87.500],
  ["M9", 284.480, 93.500],
  ["M9", 284.480, 131.500],
  ["M9", 284.480, 137.500],
  ["M9", 284.480, 143.500],
  ["M9", 284.480, 181.500],
  ["M9", 284.480, 187.159],
  ["M9", 309.480, 6.500],
  ["M9", 309.480, 12.500],
  ["M9", 309.480, 18.500],
  ["M9", 309.480, 56.500],
  ["M9", 309.480, 62.500],
  ["M9", 309.480, 68.500],
  ["M9", 309.480, 106.500],
  ["M9", 309.480, 112.500],
  ["M9", 309.480, 118.500],
  ["M9", 309.480, 156.500],
  ["M9", 309.480, 162.500],
  ["M9", 309.480, 168.500],
  ["M9", 334.480, 31.500],
  ["M9", 334.480, 37.500],
  ["M9", 334.480, 43.500],
  ["M9", 334.480, 81.500],
  ["M9", 334.480, 87.500],
  ["M9", 334.480, 93.500],
  ["M9", 334.480, 131.500],
  ["M9", 334.480, 137.500],
  ["M9", 334.480, 143.500],
  ["M9", 334.480, 181.500],
  ["M9", 334.480, 187.159],
  ["M9", 359.480, 6.500],
  ["M9", 359.480, 12.500],
  ["M9", 359.480, 18.500],
  ["M9", 359.480, 56.500],
  ["M9", 359.480, 62.500],
  ["M9", 359.480, 68.500],
  ["M9", 359.480, 106.500],
  ["M9", 359.480, 112.500],
  ["M9", 359.480, 118.500],
  ["M9", 359.480, 156.500],
  ["M9", 359.480, 162.500],
  ["M9", 359.480, 168.500],
]
sources.VSS = [
  ["M9", 7.080, 31.500],
  ["M9", 7.080, 37.500],
  ["M9", 7.080, 43.500],
  ["M9", 7.080, 81.500],
  ["M9", 7.080, 87.500],
  ["M9", 7.080, 93.500],
  ["M9", 7.080, 131.500],
  ["M9", 7.080, 137.500],
  ["M9", 7.080, 143.500],
  ["M9", 7.080, 181.500],
  ["M9", 7.080, 187.159],
  ["M9", 32.080, 6.500],
  ["M9", 32.080, 12.500],
  ["M9", 32.080, 18.500],
  ["M9", 32.080, 56.500],
  ["M9", 32.080, 62.500],
  ["M9", 32.080, 68.500],
  ["M9", 32.080, 106.500],
  ["M9", 32.080, 112.500],
  ["M9", 32.080, 118.500],
  ["M9", 32.080, 156.500],
  ["M9", 32.080, 162.500],
  ["M9", 32.080, 168.500],
  ["M9", 57.080, 31.500],
  ["M9", 57.080, 37.500],
  ["M9", 57.080, 43.500],
  ["M9", 57.080, 81.500],
  ["M9", 57.080, 87.500],
  ["M9", 57.080, 93.500],
  ["M9", 57.080, 131.500],
  ["M9", 57.080, 137.500],
  ["M9", 57.080, 143.500],
  ["M9", 57.080, 181.500],
  ["M9", 57.080, 187.159],
  ["M9", 82.080, 6.500],
  ["M9", 82.080, 12.500],
  ["M9", 82.080, 18.500],
  ["M9", 82.080, 56.500],
  ["M9", 82.080, 62.500],
  ["M9", 82.080, 68.500],
  ["M9", 82.080, 106.500],
  ["M9", 82.080, 112.500],
  ["M9", 82.080, 118.500],
  ["M9", 82.080, 156.500],
  ["M9", 82.080, 162.500],
  ["M9", 82.080, 168.500],
  ["M9", 107.080, 31.500],
  ["M9", 107.080, 37.500],
  ["M9", 107.080, 43.500],
  ["M9", 107.080, 81.500],
  ["M9", 107.080, 87.500],
  ["M9", 107.080, 93.500],
  ["M9", 107.080, 131.500],
  ["M9", 107.080, 137.500],
  ["M9", 107.080, 143.500],
  ["M9", 107.080, 181.500],
  ["M9", 107.080, 187.159],
  ["M9", 132.080, 6.500],
  ["M9", 132.080, 12.500],
  ["M9", 132.080, 18.500],
  ["M9", 132.080, 56.500],
  ["M9", 132.080, 62.500],
  ["M9", 132.080, 68.500],
  ["M9", 132.080, 106.500],
  ["M9", 132.080, 112.500],
  ["M9", 132.080, 118.500],
  ["M9", 132.080, 156.500],
  ["M9", 132.080, 162.500],
  ["M9", 132.080, 168.500],
  ["M9", 157.080, 31.500],
  ["M9", 157.080, 37.500],
  ["M9", 157.080, 43.500],
  ["M9", 157.080, 81.500],
  ["M9", 157.080, 87.500],
  ["M9", 157.080, 93.500],
  ["M9", 157.080, 131.500],
  ["M9", 157.080, 137.500],
  ["M9", 157.080, 143.500],
  ["M9", 157.080, 181.500],
  ["M9", 157.080, 187.159],
  ["M9", 182.080, 6.500],
  ["M9", 182.080, 12.500],
  ["M9", 182.080, 18.500],
  ["M9", 182.080, 56.500],
  ["M9", 182.080, 62.500],
  ["M9", 182.080, 68.500],
  ["M9", 182.080, 106.500],
  ["M9", 182.080, 112.500],
  ["M9", 182.080, 118.500],
  ["M9", 182.080, 156.500],
  ["M9", 182.080, 162.500],
  ["M9", 182.080, 168.500],
  ["M9", 207.080, 31.500],
  ["M9", 207.080, 37.500],
  ["M9", 207.080, 43.500],
  ["M9", 207.080, 81.500],
  ["M9", 207.080, 87.500],
  ["M9", 207.080, 93.500],
  ["M9", 207.080, 131.500],
  ["M9", 207.080, 137.500],
  ["M9", 207.080, 143.500],
  ["M9", 207.080, 181.500],
  ["M9", 207.080, 187.159],
  ["M9", 232.080, 6.500],
  ["M9", 232.080, 12.500],
  ["M9", 232.080, 18.500],
  ["M9", 232.080, 56.500],
  ["M9", 232.080, 62.500],
  ["M9", 232.080, 68.500],
  ["M9", 232.080, 106.500],
  ["M9", 232.080, 112.500],
  ["M9", 232.080, 118.500],
  ["M9", 232.080, 156.500],
  ["M9", 232.080, 162.500],
  ["M9", 232.080, 168.500],
  ["M9", 257.080, 31.500],
  ["M9", 257.080, 37.500],
  ["M9", 257.080, 43.500],
  ["M9", 257.080, 81.500],
  ["M9", 257.080, 87.500],
  ["M9", 257.080, 93.500],
  ["M9", 257.080, 131.500],
  ["M9", 257.080, 137.500],
  ["M9", 257.080, 143.500],
  ["M9", 257.080, 181.500],
  ["M9", 257.080, 187.159],
  ["M9", 282.080, 6.500],
  ["M9", 282.080, 12.500],
  ["M9", 282.080, 18.500],
  ["M9", 282.080, 56.500],
  ["M9", 282.080, 62.500],
  ["M9", 282.080, 68.500],
  ["M9", 282.080, 156.500],
  ["M9", 282.080, 162.500],
  ["M9", 282.080, 168.500],
  ["M9", 307.080, 31.500],
  ["M9", 307.080, 37.500],
  ["M9", 307.080, 43.500],
  ["M9", 307.080, 81.500],
  ["M9", 307.080, 87.500],
  ["M9", 307.080, 93.500],
  ["M9", 307.080, 131.500],
  ["M9", 307.080, 137.500],
  ["M9", 307.080, 143.500],
  ["M9", 307.080, 181.500],
  ["M9", 307.080, 187.159],
  ["M9", 332.080, 6.500],
  ["M9", 332.080, 12.500],
  ["M9", 332.080, 18.500],
  ["M9", 332.080, 56.500],
  ["M9", 332.080, 62.500],
  ["M9", 332.080, 68.500],
  ["M9", 332.080, 106.500],
  ["M9", 332.080, 112.500],
  ["M9", 332.080, 118.500],
  ["M9", 332.080, 156.500],
  ["M9", 332.080, 162.500],
  ["M9", 332.080, 168.500],
  ["M9", 357.080, 31.500],
  ["M9", 357.080, 37.500],
  ["M9", 357.080, 43.500],
  ["M9", 357.080, 81.500],
  ["M9", 357.080, 87.500],
  ["M9", 357.080, 93.500],
  ["M9", 357.080, 131.500],
  ["M9", 357.080, 137.500],
  ["M9", 357.080, 143.500],
  ["M9", 357.080, 181.500],
  ["M9", 357.080, 187.159],
]

# Hand-off views that are committed; each must equal the one that make handoff writes
[[rebuilt]]
committed = "views/algenib_cls_pin_order.csv"
built = "build/handoff/algenib_cls_pin_order.csv"

[[rebuilt]]
committed = "views/thermal_droop_sensor.lef"
built = "build/handoff/sensor/thermal_droop_sensor.lef"

[[rebuilt]]
committed = "views/thermal_droop_sensor_*.lib"
built = "build/handoff/sensor/thermal_droop_sensor_*.lib"
