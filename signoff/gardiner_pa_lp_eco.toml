# ----------------------------------------------------------------------------
# gardiner_pa_lp_eco.toml : sign-off configuration of release 1.5
# ----------------------------------------------------------------------------

# The design is release 1.4's copy with the patches of eco/lost/, which make
# lp-eco-src writes to build/lp-eco/src, at release 1.4's clocks: make
# lp-eco-design writes its design.json from the copy's (grade/design_json.py).
include = "signoff/gardiner_pa_lp.limits.toml"
design  = "build/lp-eco/design.json"

# ---------------------------------------------------------------- built files
# The patched RTL is synthesized as release 1.4's was (make lp-eco-synth), and
# the routed database is release 1.4's with the ECO's edits (make lp-eco).
[files]
synth = "build/lp-eco/flow/synth/gardiner_pa.v"
def   = "build/lp-eco/final/gardiner_pa.def"
gds   = "build/lp-eco/final/gardiner_pa.gds"

# ---------------------------------------------------------------- frozen layout
[frozen]
start  = "build/lp/flow/final/gardiner_pa.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.5 replaces release 1.4 at the GPU top in the same slot, so the ports, their pins and order, and the outline are release 1.4's. The change is metal-only: its gates and the LOST register are spares that release 1.4 placed, so every cell, filler included, keeps its master, place and orientation (base layers). The LOST register is a spare flop that was already a sink of its clock leaf, and no clock net is edited, so the clock tree keeps its cells, places and sinks. The edited nets are routed on M1 to M7, so V7, M8, V8 and M9, which hold the power grid and its straps, stay as they were"

# ---------------------------------------------------------------- power
# No sources are named, so the supplies are fed at the block's M9 pins, where
# the parent feeds them. Each SRAM's power comes from the limits.
[power]
mode = "func"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["lp/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["lp/shift.sdc"]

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
# Release 1.5's own faults plant their changes in the copy, so make
# lp-eco-src must have run.
[[fault]]
patch = "eco/lost/faults/lost_never_set.patch"
fails = "bench"

[[fault]]
patch = "eco/lost/faults/lost_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/lost/faults/lost_on_kept_error.patch"
fails = "bench"

[[fault]]
patch = "eco/lost/faults/id_revision_1.patch"
fails = "bench"

# Release 1.4's faults and those of the mended copy below it, which make
# lp-eco-src rewrites to plant them in this copy.
[[fault]]
patch = "build/lp-eco/faults/window_four_beats.patch"
fails = "bench"

[[fault]]
patch = "build/lp-eco/faults/walk_before_next.patch"
fails = "bench"

[[fault]]
patch = "build/lp-eco/faults/bank_fill_missed.patch"
fails = "bench"

[[fault]]
patch = "build/lp-eco/faults/late_gate_enable.patch"
fails = "bench"

[[fault]]
patch = "build/lp-eco/faults/ring_write_by_read.patch"
fails = "bench"

# The gate is taken out of the copy's reset_gate.
[[fault]]
patch = "build/lp-eco/faults/ungated_outputs.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The acknowledge register resets high, so reg_ack would rise with rst_reg_n.
[[fault]]
patch = "build/lp-eco/faults/reg_ack_reset_high.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The register port ignores a request that is high as its reset is released.
[[fault]]
patch = "build/lp-eco/faults/stale_request.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The core holds tile_cmd_ready low while a command offered at its reset's
# release stays valid.
[[fault]]
patch = "build/lp-eco/faults/stale_command.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"
