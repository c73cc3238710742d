include = ["signoff/cherimoya_tvc.limits.toml", "signoff/cherimoya_tvc.power.toml"]
design = "build/eco/pass_through/design.json"
patience = 4

# Release 1.3.1 is a metal-only ECO on release 1.3's routed database. Its design is the patched copy that make
# eco-copy writes, and its database is the ECO's own.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/cherimoya_tvc/pass_through/1_2_yosys.v"
odb = "build/flow/results/asap7/cherimoya_tvc/pass_through/$stage.odb"
gds = "build/flow/results/asap7/cherimoya_tvc/pass_through/6_final.gds"

# FROZEN BASE
[frozen]
start = "build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the ECO reconnects release 1.3's spare cells on M1 to M5, so the base masks and those from V5 up are reused"

# FAULTS
# The routing stage's splice must report an open when a routed branch is missing.
[[fault]]
name = "eco_branch_dropped"
build = "openroad -python -exit tests/faults/eco_branch_dropped.py"
command = "make eco-splice"
says = "ECO_ROUTE FAIL open on"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb",
         "build/flow/objects/asap7/cherimoya_tvc/pass_through/7_2_cut.odb",
         "build/flow/objects/asap7/cherimoya_tvc/pass_through/7_2_routed_nets.txt",
         "build/flow/objects/asap7/cherimoya_tvc/pass_through/7_3_scratch_routed.odb"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/pass_through/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/pass_through/sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/pass_through/sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/pass_through/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/pass_through/sim/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cdc_bridge.request", "u_host.u_cdc_bridge.acknowledge"]
reason = "the bridge's four-phase request and acknowledge, each through a two-flop cdc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage_first"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only the two-flop reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_host.hresetn_registered", "u_reset.stage_second"]
modes = ["func"]
reason = "each domain's reset is copied into the other domain through a two-flop cdc_sync, for the bridge's reset rules"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb_slave.bridge_addr", "u_host.u_ahb_slave.bridge_write", "u_host.u_cdc_bridge.held_wdata"]
reason = "address, write flag and write data are held on hclk while the request is high and captured on clk only when the synchronised request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_reg_file.access_rdata", "u_host.u_reg_file.access_error"]
reason = "read data and error are held on clk while the acknowledge is high and taken on hclk only when the synchronised acknowledge arrives"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan, and the 16 chains are stitched after global placement and regrouped by clock net after the tree"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["treq_data[5]", "treq_data[6]", "treq_data[7]", "treq_data[8]", "treq_data[9]", "treq_data[10]", "treq_data[11]", "treq_data[12]", "treq_data[13]", "treq_data[14]", "treq_data[15]", "treq_data[25]", "treq_data[26]", "treq_data[27]", "treq_data[28]", "treq_data[29]", "treq_data[30]", "treq_data[31]"]
reason = "the request word's 16-bit column and row fields carry a tile column below 32 and a tile row below 512, so their upper bits are 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only htrans[1] (a transfer or not) is read"

# GOALS OF THE RELEASE
# The ECO keeps release 1.2's power goal at the sustained workload.
[[goal]]
figure = "power_mw"
max = 81.0
