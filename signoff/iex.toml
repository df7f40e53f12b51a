include = ["signoff/iex.limits.toml", "signoff/iex.power.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/iex/1_synth.v"
odb = "build/iex/$stage.odb"
gds = "build/iex/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

# POWER
# The SoC's feed points, where its strap rows cross the block's M9 straps of
# their net, come from the grid stage; the committed copy is held to it.
[[rebuilt]]
committed = "signoff/iex.power.toml"
built = "build/iex/reports/power_sources.toml"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# PORT BUDGETS NOT IN THE LOCKED LIMITS
# The specification's choices: dec_ready mirrors the decode inputs, hresetn is
# an AHB-side input, and in shift mode every port keeps its functional share
# of the 10 ns period.
[[timing.port]]
name = "dec_ready"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.51]
output_ns = [0.0, 4.51]

[[timing.port]]
name = "rdr_*"
modes = ["shift"]
output_ns = [0.0, 5.44]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.02]

[[timing.port]]
name = "cpx_*"
modes = ["shift"]
input_ns = [0.0, 5.02]
output_ns = [0.0, 5.02]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and the reset synchronizer releases it on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_in_reset", "u_ahb.core_reset_echo", "u_ahb.core_reset_request", "u_ahb.hclk_reset_request"]
reason = "bridge reset handshake: each half's reset request and echo levels enter the other clock through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.acknowledge_toggle"]
gated_by = ["u_ahb.u_bridge_core.hold", "u_ahb.u_bridge_hclk.hold"]
reason = "bridge request and acknowledge toggles, one each way through two flops; each half's reset hold clears its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.register_address", "u_ahb.u_config.counter_selected", "u_ahb.register_write_data"]
reason = "request fields held in hclk flops from the request toggle until the acknowledge returns; the core half takes them after its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_read_data"]
to = ["ahb_hrdata"]
reason = "read data held in core flops until the next request; the AHB half takes it after its synchronized acknowledge toggle changes"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "rdr_target[0]", "rdr_target[1]"]
reason = "no register is wider than 16 bits, and redirect targets are word aligned"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is taken as NONSEQ, and no register holds more than three written bits"
