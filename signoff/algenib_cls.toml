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
