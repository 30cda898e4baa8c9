# ----------------------------------------------------------------------------
# gardiner_pa_1g.toml : sign-off configuration of the 1.0 GHz grade
# ----------------------------------------------------------------------------

# The design is release 1.1's copy with the record-path mend, which make
# record-path-src writes, with clk at 1.0 ns: make grade-design writes its
# design.json from the copy's (grade/design_json.py), which names every file
# from the project's root.
include = "signoff/gardiner_pa_1g.limits.toml"
design  = "build/grade/design.json"

# ---------------------------------------------------------------- built files
# The grade is synthesized and laid out anew from the copy (make grade-route).
[files]
synth = "build/grade/flow/synth/gardiner_pa.v"
def   = "build/grade/flow/final/gardiner_pa.def"
gds   = "build/grade/flow/final/gardiner_pa.gds"

# ---------------------------------------------------------------- frozen layout
[frozen]
start  = "build/eco-reset/final/gardiner_pa.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the GPU top takes either grade in the same slot, so the ports, their pins and order, and the outline are release 1.1's. The grade is synthesized, placed, clocked and routed anew for a 1.0 ns clock, so its placement, clock tree and base layers are new; the macros stand where release 1.1 has them"

# ---------------------------------------------------------------- power
# No sources are named, so the supplies are fed at the block's M9 pins, where
# the parent feeds them. Each SRAM's power comes from the limits.
[power]
mode = "func"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["grade/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade/shift.sdc"]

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
# The mend's own faults plant their changes in the mended copy, so make
# record-path-src must have run.
[[fault]]
patch = "eco/record/faults/window_four_beats.patch"
fails = "bench"

[[fault]]
patch = "eco/record/faults/walk_before_next.patch"
fails = "bench"

# Release 1.1's faults, which make record-path-src rewrites to plant them in
# the mended copy. The gate is taken out of the copy's reset_gate.
[[fault]]
patch = "build/record-path/faults/ungated_outputs.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The acknowledge register resets high, so reg_ack would rise with rst_reg_n.
[[fault]]
patch = "build/record-path/faults/reg_ack_reset_high.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The register port ignores a request that is high as its reset is released.
[[fault]]
patch = "build/record-path/faults/stale_request.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"

# The core holds tile_cmd_ready low while a command offered at its reset's
# release stays valid.
[[fault]]
patch = "build/record-path/faults/stale_command.patch"
fails = "bench:run/test=reset_outputs,case=resets,case_dir=cases"
