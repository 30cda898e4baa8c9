# ----------------------------------------------------------------------------
# gardiner_pa_reset_eco.toml : sign-off configuration of the reset ECO
# ----------------------------------------------------------------------------

# The design is the twice-patched copy that make eco-reset-src writes. Its
# design.json names every file from the project's root.
include = "signoff/gardiner_pa.limits.toml"
design  = "build/eco-reset/src/design.json"

# ---------------------------------------------------------------- built files
# The synthesized netlist is release 1.0's, the frozen synthesis with the
# negative-delta edits, with the reset gates added at the same five ports
# (eco/reset/gate_outputs.py). The rtl check and the project's equivalence step
# compare the routed netlist with the twice-patched RTL.
[files]
synth = "build/eco-reset/synth/gardiner_pa_edited.v"
def   = "build/eco-reset/final/gardiner_pa.def"
gds   = "build/eco-reset/final/gardiner_pa.gds"

# ---------------------------------------------------------------- frozen layout
[frozen]
start  = "build/eco/final/gardiner_pa.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO gates five outputs of the release 1.0 layout and routes them incrementally, so its ports, pins, outline and clock tree stay as they were and no placed cell moves. tile_cmd_ready and reg_ack take spare gates. tri_valid, axi_arvalid and axi_rready miss their port budgets through the spares, so their gates and the buffer of their reset net stand in filler sites, where thirteen fillers gave way to them. The base layers therefore change, and the logic changes, so neither is kept. The rerouted nets change wires and vias on M1 to M7, and V7, M8, V8 and M9, which hold the power grid, stay as they were"

# ---------------------------------------------------------------- power
# No sources are named, so the supplies are fed at the block's M9 pins, where
# the parent feeds them. Each SRAM's power comes from the limits.
[power]
mode = "func"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/eco-reset/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco-reset/src/constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and after global placement"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "tri_rebuilder"
text   = ["end else if (is_end) begin"]
reason = "the decoder hands the rebuilder only LIST, STRIP and END records (a malformed kind ends the tile as END, BLOCK and PRIM are folded into the next record), so the arm after is_end is never taken. The text also names the is_end arm of the same line, which is covered"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst", "axi_arlock", "axi_arid[1]",
          "tri_data[412]", "tri_data[413]", "tri_data[414]", "tri_data[415]"]
reason = "fixed AXI fields (16-byte beats, INCR, no lock, IDs 0 and 1 only) and the reserved packet flags, which the interface defines as constants"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous core reset input, synchronized into clk before it resets the core"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_rst_reg_core_sync.stage1_q", "u_rst_reg_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous register-port reset input, synchronized into clk_reg and, for the core side of the handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q", "u_reg_file.ack_q"]
reason = "request and acknowledge levels of the 4-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.addr_in_q", "u_reg_port.wdata_in_q", "u_reg_port.write_in_q"]
reason = "held stable from request to acknowledge; the core side samples them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.rdata_hold_q"]
to     = ["u_reg_port.rdata_q"]
reason = "held until the request falls; the clk_reg side loads it only once its acknowledge synchronizer shows the acknowledge"

# ---------------------------------------------------------------- faults
# The patch takes the gate out of the copy's reset_gate, so make eco-reset-src
# must have run.
[[fault]]
patch = "eco/reset/faults/ungated_outputs.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The acknowledge register resets high, so reg_ack would rise with rst_reg_n.
[[fault]]
patch = "eco/reset/faults/reg_ack_reset_high.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The register port ignores a request that is high as its reset is released.
[[fault]]
patch = "eco/reset/faults/stale_request.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The core holds tile_cmd_ready low while a command offered at its reset's
# release stays valid.
[[fault]]
patch = "eco/reset/faults/stale_command.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"
