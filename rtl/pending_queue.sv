// ----------------------------------------------------------------------------
// pending_queue.sv : in-order triangle queue and head issue
// ----------------------------------------------------------------------------

module pending_queue
  import gardiner_pa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  enqueue_valid,
  output logic                  enqueue_ready,
  input  queue_entry_t          enqueue_entry,

  input  logic [SLOTS-1:0]      slot_pending,
  input  logic [SLOTS-1:0]      slot_error,

  input  logic                  fill_write_valid,
  input  logic [2:0]            fill_write_bank,

  input  logic                  credit_return,

  output logic [LANES-1:0]      read_valid,
  output logic [LANES-1:0][2:0] read_bank,
  output logic [LANES-1:0][6:0] read_row,

  output logic [LANES-1:0]      select_valid,
  output logic [LANES-1:0][2:0] select_bank,

  output logic                  issue_valid,
  output issue_t                issue,

  output logic [LANES-1:0]      release_valid,
  output logic [LANES-1:0][5:0] release_slot
);

  localparam int PTR_BITS    = 7;
  localparam int CREDIT_BITS = 3;

  // ==========================================================================
  // Entry store
  // ==========================================================================

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] stored_count;
  logic [PTR_BITS-1:0] stored_next;
  logic                read_out_valid;
  logic                store_write;
  logic                store_read;
  logic [63:0]         store_read_data;
  logic [3:0]          store_spare_unused;
  queue_entry_t        store_entry;

  logic                head_valid;
  logic                head_done;
  logic                head_free;
  logic                take_store;
  logic                bypass;
  logic                head_load;

  // ---------------------------------------------------------------- store control
  assign stored_count = write_ptr - read_ptr;

  // The read data holds the oldest stored entry not yet in the head. An entry
  // written while the read data is free is read in the same cycle, relying on
  // the write-first behaviour of the macro.
  assign take_store  = head_free & read_out_valid;
  assign bypass      = head_free & !read_out_valid & enqueue_valid;
  assign head_load   = take_store | bypass;
  assign store_write = enqueue_valid & !bypass;
  assign store_read  = ((stored_count != '0) | store_write) & (!read_out_valid | take_store);
  assign stored_next = stored_count + PTR_BITS'(store_write) - PTR_BITS'(store_read);

  sram_tp_64x64 u_store (
    .clk          (clk),
    .write_enable (store_write),
    .write_addr   (write_ptr[5:0]),
    .write_data   ({4'h0, enqueue_entry}),
    .read_enable  (store_read),
    .read_addr    (read_ptr[5:0]),
    .read_data    (store_read_data)
  );

  assign {store_spare_unused, store_entry} = store_read_data;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      read_out_valid <= 1'b0;
      enqueue_ready  <= 1'b0;
    end else begin
      write_ptr      <= write_ptr + PTR_BITS'(store_write);
      read_ptr       <= read_ptr + PTR_BITS'(store_read);
      read_out_valid <= store_read | (read_out_valid & !take_store);
      enqueue_ready  <= (stored_next < PTR_BITS'(QUEUE_DEPTH));
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  queue_entry_t        head_entry;
  queue_entry_t        load_entry;
  logic [LANES-1:0]    head_needed;
  logic                head_started;
  logic                head_clk;

  // ---------------------------------------------------------------- head register
  assign load_entry = take_store ? store_entry : enqueue_entry;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= load_entry;
  end

  // ---------------------------------------------------------------- lane issue
  logic [LANES-1:0][2:0]       bank;
  logic [LANES-1:0][6:0]       row;
  logic [LANES-1:0]            lane_ready;
  logic [LANES-1:0]            issue_lane;
  logic [CREDIT_BITS-1:0]      credit_count;
  logic                        credit_available;
  logic                        triangle_done;
  logic                        end_done;
  logic                        credit_take;

  assign credit_available = (credit_count != '0);

  // A lane reads when its block is resident, its bank is not taken by a fill
  // write, and no earlier lane reads another row of the same bank. Lanes on
  // the same row read together.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      bank[v]       = head_entry.offset[v][2:0];
      row[v]        = {head_entry.slot[v], head_entry.offset[v][3]};
      lane_ready[v] = head_needed[v]
                    & !slot_pending[head_entry.slot[v]]
                    & !(fill_write_valid & (fill_write_bank == bank[v]))
                    & (head_started | credit_available);
    end
    for (int v = 0; v < LANES; v++) begin
      issue_lane[v] = lane_ready[v];
      for (int u = 0; u < v; u++) begin
        if (issue_lane[u] && (bank[u] == bank[v]) && (row[u] != row[v])) begin
          issue_lane[v] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- completion and credits
  assign triangle_done = head_valid & !head_entry.tile_end & ((head_needed & ~issue_lane) == '0);
  assign end_done      = head_valid & head_entry.tile_end & credit_available;
  assign head_done     = triangle_done | end_done;
  assign head_free     = !head_valid | head_done;
  assign credit_take   = ((|issue_lane) & !head_started) | end_done;

  // ---------------------------------------------------------------- bank reads
  assign read_valid = issue_lane;
  assign read_bank  = bank;
  assign read_row   = row;

  // ---------------------------------------------------------------- head state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_needed  <= '0;
      head_started <= 1'b0;
      credit_count <= CREDIT_BITS'(OUTPUT_PACKETS);
    end else begin
      head_valid   <= head_load | (head_valid & !head_done);
      credit_count <= credit_count - CREDIT_BITS'(credit_take) + CREDIT_BITS'(credit_return);
      if (head_load) begin
        head_needed  <= load_entry.tile_end ? '0 : ~load_entry.reuse;
        head_started <= 1'b0;
      end else begin
        head_needed  <= head_needed & ~issue_lane;
        head_started <= head_started | (|issue_lane);
      end
    end
  end

  // ==========================================================================
  // Issue record and reference release
  // ==========================================================================

  // Each vertex gives back its reference in the cycle after its bank read, so
  // a way whose lanes are all read can be replaced while a later lane of the
  // same triangle still waits for a fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid  <= '0;
      issue_valid   <= 1'b0;
      release_valid <= '0;
    end else begin
      select_valid  <= issue_lane;
      issue_valid   <= (|issue_lane) | end_done;
      release_valid <= issue_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      select_bank        <= bank;
      release_slot       <= head_entry.slot;
      issue.last         <= head_done;
      issue.tile_end     <= head_entry.tile_end;
      issue.empty        <= head_entry.empty;
      issue.stream_error <= head_entry.stream_error;
      issue.reuse        <= head_entry.reuse;
      issue.read         <= issue_lane;
      issue.prim_id      <= head_entry.prim_id;
      for (int v = 0; v < LANES; v++) begin
        issue.error[v] <= slot_error[head_entry.slot[v]];
      end
    end
  end

endmodule
