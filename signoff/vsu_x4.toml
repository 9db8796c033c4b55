# the four-lane derivative: the configuration of vsu on its own limits, its
# design description (the package copy with LANES = 4 that make writes) and
# its own build folder
include = "signoff/vsu_x4.limits.toml"
design = "designs/vsu_x4.json"
patience = 3

[vars]
layout = "build/vsu_x4"

[files]
synth = "build/vsu_x4/synth/vsu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ports that the specification's budgets do not name (resets, test, and every port in
# shift mode) are held to the tightest of its functional budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the kit's model of this regfile has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# structure
[[allow]]
what = "constant_output"
names = ["axi_rd0_arsize", "axi_rd0_arburst", "axi_rd0_arlock", "axi_rd0_arcache", "axi_rd0_arprot", "axi_rd0_arqos",
         "axi_rd0_arid[1]", "axi_rd0_arid[2]", "axi_rd0_arid[3]",
         "axi_rd1_arsize", "axi_rd1_arburst", "axi_rd1_arlock", "axi_rd1_arcache", "axi_rd1_arprot", "axi_rd1_arqos",
         "axi_rd1_arid[1]", "axi_rd1_arid[2]", "axi_rd1_arid[3]",
         "axi_wr_awsize", "axi_wr_awburst", "axi_wr_awlock", "axi_wr_awcache", "axi_wr_awprot", "axi_wr_awqos",
         "axi_wr_awid", "axi_wr_awlen[4]", "axi_wr_awlen[5]", "axi_wr_awlen[6]", "axi_wr_awlen[7]"]
reason = "AXI side fields that the interface fixes (32-byte INCR beats, normal access, one write ID, IDs 0 and 1 on the read managers) and the upper AWLEN bits of bursts that never exceed 16 beats"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]",
         "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
         "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
         "axi_rd0_rid", "axi_rd1_rid[1]", "axi_rd1_rid[2]", "axi_rd1_rid[3]", "axi_wr_bid"]
reason = "the slave answers every burst type and protection level alike and tells only NONSEQ or SEQ from IDLE or BUSY by HTRANS[1]; the writable registers hold one bit each; read manager 0 and the write manager use one ID and read manager 1 two, so only RID[0] of manager 1 is read"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_enable", "u_cdc_shadow.core_ack", "u_cdc_shadow.fabric_request"]
reason = "ENABLE crosses as a level; the refresh request and its acknowledge are the two halves of a four-phase handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
reason = "the reset pin drops the handshake outputs at once, and through them reaches the handshake registers behind each port; a capture that this disturbs is cleared by the synchronized reset two edges later, before any output can follow from it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_reset_launch_n"]
to = ["u_fabric_reset_to_core.stage1"]
reason = "the fabric reset, registered in its own domain, resets the core half of the shadow crossing through a synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset resets the fabric half of the shadow crossing through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_shadow.fabric_clear"]
to = ["u_cdc_shadow.core_error_clear"]
reason = "the clear flag is held while the refresh request is high and is taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_shadow.core_hold"]
to = ["u_ahb_regs.shadow"]
reason = "the status word is held while the acknowledge is high and is taken only behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

# faults
# a pipe one stage longer still gives correct data at the ports, so only the latency probes catch it
[[fault]]
name = "pipe_stage"
patch = "tests/faults/pipe_stage.patch"
command = "make LEVEL=vsu_x4 unit-pipe-latency PIPE_LATENCY_ONLY=test=offsets"
says = "has no write buffer write"

# a clock gate whose enable misses a load of its group changes no port at
# once, so its assertion fails first
[[fault]]
name = "narrow_gate"
patch = "tests/faults/narrow_gate.patch"
command = "make LEVEL=vsu_x4 unit-pipe-latency PIPE_LATENCY_ONLY=test=offsets"
says = "Assertion failed"
