// ----------------------------------------------------------------------------
// tri_output.sv : triangle packet assembly and output buffer
// ----------------------------------------------------------------------------

module tri_output
  import gardiner_pa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              issue_valid,
  input  issue_t                            issue,
  input  logic [LANES-1:0][VERTEX_BITS-1:0] lane_data,

  output logic                              credit_return,

  output logic                              tri_valid,
  input  logic                              tri_ready,
  output logic [PACKET_BITS-1:0]            tri_data,

  output logic                              packet_triangle,
  output logic                              packet_end
);

  localparam int FLAG_BASE    = 3 * VERTEX_BITS + PRIM_BITS;
  localparam int STORED_BITS  = FLAG_BASE + 4;
  localparam int BUFFER_DEPTH = OUTPUT_PACKETS - 1;
  localparam int PTR_BITS     = 2;
  localparam int COUNT_BITS   = 3;

  // ==========================================================================
  // Assembly
  // ==========================================================================

  logic                              piece_valid;
  issue_t                            piece;
  logic [LANES-1:0][VERTEX_BITS-1:0] held_vertex;
  logic [LANES-1:0]                  held_error;
  logic [LANES-1:0][VERTEX_BITS-1:0] vertex;
  logic [LANES-1:0]                  vertex_error;
  logic                              held_load;
  logic                              held_clk;

  // ---------------------------------------------------------------- piece register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      piece <= issue;
    end
  end

  // ---------------------------------------------------------------- vertex merge
  // The held vertices are the packet being assembled, which after its last
  // piece is the previous packet. A reused vertex 0 takes the previous
  // vertex at the position of the new one (2 when vertex 1 is reused, else 1).
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      if (piece.read[v]) begin
        vertex[v]       = lane_data[v];
        vertex_error[v] = piece.error[v];
      end else begin
        vertex[v]       = held_vertex[v];
        vertex_error[v] = held_error[v];
      end
    end
    if (piece.reuse[0]) begin
      if (piece.reuse[1]) begin
        vertex[0]       = held_vertex[2];
        vertex_error[0] = held_error[2];
      end else begin
        vertex[0]       = held_vertex[1];
        vertex_error[0] = held_error[1];
      end
    end
  end

  // ---------------------------------------------------------------- held vertices
  assign held_load = piece_valid & !piece.tile_end;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_vertex <= vertex;
    held_error  <= vertex_error;
  end

  // ---------------------------------------------------------------- packet
  logic                   packet_valid;
  logic [STORED_BITS-1:0] packet;

  assign packet_valid = piece_valid & piece.last;

  always_comb begin
    packet = '0;
    if (piece.tile_end) begin
      packet[15:0]                          = piece.prim_id[15:0];
      packet[FLAG_BASE + FLAG_LAST]         = 1'b1;
      packet[FLAG_BASE + FLAG_EMPTY]        = piece.empty;
      packet[FLAG_BASE + FLAG_STREAM_ERROR] = piece.stream_error;
    end else begin
      packet[FLAG_BASE-1:0]                 = {piece.prim_id, vertex[2], vertex[1], vertex[0]};
      packet[FLAG_BASE + FLAG_VERTEX_ERROR] = |vertex_error;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [BUFFER_DEPTH-1:0][STORED_BITS-1:0] buffer_data;
  logic [PTR_BITS-1:0]                      buffer_write_ptr;
  logic [PTR_BITS-1:0]                      buffer_read_ptr;
  logic [COUNT_BITS-1:0]                    buffer_count;
  logic                                     buffer_empty;
  logic                                     buffer_push;
  logic                                     buffer_pop;
  logic                                     output_load;
  logic                                     output_fill;
  logic [STORED_BITS-1:0]                   output_data;
  logic                                     output_clk;

  // Every finished packet is written at the write pointer, which is always a
  // free entry while credits are held. Only the pointer depends on tri_ready.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [STORED_BITS-1:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (packet_valid & (buffer_write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= packet;
    end

    assign buffer_data[i] = entry_data;
  end

  // ---------------------------------------------------------------- buffer pointers
  assign buffer_empty = (buffer_count == '0);
  assign output_load  = !tri_valid | tri_ready;
  assign output_fill  = !buffer_empty | packet_valid;
  assign buffer_pop   = output_load & !buffer_empty;
  assign buffer_push  = packet_valid & !(output_load & buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      buffer_count     <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_ptr <= (buffer_write_ptr == PTR_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_write_ptr + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_ptr <= (buffer_read_ptr == PTR_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_read_ptr + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  // ---------------------------------------------------------------- output register
  // tri_ready drives the gate enable of the output register directly, so the
  // register moves in the cycle setup takes a packet.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & output_fill),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= buffer_empty ? packet : buffer_data[buffer_read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_valid <= 1'b0;
    end else if (output_load) begin
      tri_valid <= output_fill;
    end
  end

  assign tri_data = {{(PACKET_BITS - STORED_BITS){1'b0}}, output_data};

  // ---------------------------------------------------------------- handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_triangle <= 1'b0;
      packet_end      <= 1'b0;
    end else begin
      packet_triangle <= tri_valid & tri_ready & !output_data[FLAG_BASE + FLAG_LAST];
      packet_end      <= tri_valid & tri_ready & output_data[FLAG_BASE + FLAG_LAST];
    end
  end

  assign credit_return = packet_triangle | packet_end;

endmodule
