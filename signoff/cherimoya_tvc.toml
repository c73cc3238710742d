include = ["signoff/cherimoya_tvc.limits.toml", "signoff/cherimoya_tvc.power.toml"]
design = "design.json"
patience = 4

# The database that layout and timing checks read; -D stage=3_place judges a placed database while working.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/cherimoya_tvc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cherimoya_tvc/base/$stage.odb"
gds = "build/flow/results/asap7/cherimoya_tvc/base/6_final.gds"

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
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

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
scheme = "reset"
from = ["u_host.hresetn_registered"]
modes = ["shift"]
reason = "the shift mode leaves scan_en free, so the functional path of the fabric reset copy into the core's two-flop cdc_sync is searched there too; it is the synchroniser of the functional mode, while the core reset itself comes through the test bypass"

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

# GOALS OF THE PROJECT
# Release 1.2 is a power recovery: sign-off power at the sustained workload at most 81.0 mW, 10% below release
# 1.1's 90.1 mW (run r14), with the macros' clocks gated on their enables.
[[goal]]
figure = "power_mw"
max = 81.0

# FAULTS IN OUR OWN CHECKS
# Each own check is shown to fail once on a deliberately broken input: the build damages a built file in the copy
# (tests/faults/*.tcl) or patches the RTL, and the check's command must print the failing line.
[[fault]]
name = "floorplan_table_turned"
build = "openroad -no_init -exit tests/faults/floorplan_table_turned.tcl"
command = "make flow-check"
says = "FAIL macro_silhouette_table"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/3_place.odb"]

[[fault]]
name = "spare_group_removed"
build = "openroad -no_init -exit tests/faults/spare_group_removed.tcl"
command = "make flow-check"
says = "FAIL spare_cells"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/3_place.odb"]

[[fault]]
name = "spare_flop_slvt"
build = "openroad -no_init -exit tests/faults/spare_flop_slvt.tcl"
command = "make flow-check FLOW_CHECK_ODB=build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"
says = "FAIL spare_cells"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"]

[[fault]]
name = "scan_link_cut"
build = "openroad -no_init -exit tests/faults/scan_link_cut.tcl"
command = "make flow-check FLOW_CHECK_ODB=build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"
says = "FAIL scan_chains"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"]

[[fault]]
name = "utilization_grown"
build = "openroad -no_init -exit tests/faults/utilization_grown.tcl"
command = "make flow-check"
says = "FAIL utilization"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/3_place.odb"]

[[fault]]
name = "fanout_extra_loads"
build = "openroad -no_init -exit tests/faults/fanout_extra_loads.tcl"
command = "make fanout-check"
says = "FAIL fanout"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/3_place.odb"]

[[fault]]
name = "clock_hub_weak"
build = "openroad -no_init -exit tests/faults/clock_hub_weak.tcl"
command = "make clock-report CLOCK_REPORT_STAGE=6_final"
says = "FAIL clock_insertion"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb", "build/flow/results/asap7/cherimoya_tvc/base/6_final.spef"]

[[fault]]
name = "clock_branch_weak"
build = "openroad -no_init -exit tests/faults/clock_branch_weak.tcl"
command = "make clock-report CLOCK_REPORT_STAGE=6_final"
says = "FAIL clock_skew"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb", "build/flow/results/asap7/cherimoya_tvc/base/6_final.spef"]

[[fault]]
name = "slvt_swapped"
build = "openroad -no_init -exit tests/faults/slvt_swapped.tcl"
command = "make slvt-share SLVT_SHARE_STAGE=6_final"
says = "FAIL slvt_share"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"]

[[fault]]
name = "scan_enable_open"
build = "openroad -no_init -exit tests/faults/scan_enable_open.tcl"
command = "scripts/scan_shift.sh build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/results/asap7/cherimoya_tvc/base/6_final.odb"]

[[fault]]
name = "four_state_reset_dropped"
patch = "tests/faults/four_state_reset_dropped.patch"
command = "scripts/four_state.sh"
says = "FOUR-STATE FAIL treq_valid"
