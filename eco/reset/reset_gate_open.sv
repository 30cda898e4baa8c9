// ----------------------------------------------------------------------------
// reset_gate_open.sv : reset gate that a plusarg can leave open
// ----------------------------------------------------------------------------

// Stands in for rtl/reset_gate.sv in the release check's bench only. With
// +open_gate=NAME the instance u_NAME_gate passes d ungated, and with
// +open_gate=all every instance does. Each open instance prints its path.
module reset_gate (
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Declared at module level, since a block with its own names adds a scope
  // to what %m prints.
  logic  open = 1'b0;
  string name;
  string path;
  string suffix;

  // instance named by the plusarg
  initial begin
    if ($value$plusargs("open_gate=%s", name)) begin
      path   = $sformatf("%m");
      suffix = {".u_", name, "_gate"};
      if (name == "all")
        open = 1'b1;
      else if (path.len() > suffix.len())
        open = path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
      if (open)
        $display("reset gate open: %s", path);
    end
  end

  assign q = d & (rst_n | open);

endmodule
