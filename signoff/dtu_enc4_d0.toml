include = "signoff/dtu_enc4_d0.limits.toml"
design = "$home/design.json"

# revision D0 of the derivative, the speed grade at 140 MHz: C0's sources with core_clk at 7.142 ns, synthesized,
# floorplanned, placed and routed anew to the grade's constraints
[vars]
home = "build/enc4_d0"
layout = "build/flow_d0"

[files]
synth = "$home/synth/dtu_enc4.v"
def = "$layout/results/ihp-sg13g2/dtu_enc4/eco/6_final.def"
gds = "$layout/results/ihp-sg13g2/dtu_enc4/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_d0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d0.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave answers SEQ as NONSEQ and BUSY as IDLE"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ahb.request", "u_bridge_core.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ahb.ahb_down", "u_bridge_core.core_down"]
reason = "each half's reset state, seen by the other half through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ahb.request_addr", "u_bridge_ahb.request_write", "u_bridge_ahb.request_wdata"]
reason = "address and write data held unchanged from before the request rises until the acknowledge falls, and taken by the core half only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_rdata"]
reason = "read data held unchanged from before the acknowledge rises until the next request, and taken by the AHB half only on the synchronized acknowledge"
