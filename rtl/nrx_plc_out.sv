// Placement write port and staging

module nrx_plc_out (
  input  logic clk,
  input  logic rst_n,

  // write beats from the realigner
  input  logic beat_valid,
  input  logic [63:0] beat_addr,
  input  logic [255:0] beat_data,
  input  logic [31:0] beat_strb,
  input  logic pair_valid,
  input  logic [63:0] pair_addr,
  input  logic [255:0] pair_data,
  input  logic [31:0] pair_strb,

  // state seen by the pipeline
  output logic blocked,
  output logic pair_room,
  output logic staged,
  output logic staging_high,
  output logic drain,
  output logic busy,
  output logic [4:0] port_used,

  // write master
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic aw_done
);

  localparam int DEPTH = 8;
  localparam int RING = 11;
  localparam int SKID = RING + 1;

  // Each channel has its port register and a ring of flops behind it. The
  // rings take the first beats of a write stall and drain with the pipeline
  // running; the staging memory takes the rest, and its drain freezes the
  // pipeline. A push always writes the ring at its tail, so the ring's
  // enables never wait for the ready inputs, and only the tail and count
  // tell whether the beat went to the port register instead. A second beat
  // of the same cycle (a pair) is written behind the first and is taken
  // only while both rings have room for two and nothing is staged.
  logic aw_valid;
  logic [63:0] aw_addr;
  logic [RING-1:0][63:0] aw_ring_addr;
  logic [3:0] aw_head;
  logic [3:0] aw_tail;
  logic [3:0] aw_count;
  logic w_valid;
  logic [255:0] w_data;
  logic [31:0] w_strb;
  logic [RING-1:0][255:0] w_ring_data;
  logic [RING-1:0][31:0] w_ring_strb;
  logic [3:0] w_head;
  logic [3:0] w_tail;
  logic [3:0] w_count;
  logic [4:0] aw_used;
  logic [4:0] w_used;
  logic [4:0] aw_ahead;

  // staging: data in the SRAM, address and strobes in flops
  logic [DEPTH-1:0][63:0] stage_addr;
  logic [DEPTH-1:0][31:0] stage_strb;
  logic [2:0] stage_head;
  logic [2:0] stage_tail;
  logic [3:0] stage_count;
  logic read_pending;
  logic [2:0] read_slot;
  logic [255:0] ram_read_data;

  logic push_valid;
  logic pair_push;
  logic [63:0] push_addr;
  logic [255:0] push_data;
  logic [31:0] push_strb;
  logic stage_write;
  logic stage_read;
  logic aw_take;
  logic w_take;

  function automatic logic [3:0] ring_next(input logic [3:0] index);
    ring_next = (index == 4'(RING - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic [3:0] ring_after(input logic [3:0] index, input logic [1:0] steps);
    ring_after = index;
    for (int i = 0; i < 2; i++) begin
      if (2'(i) < steps) begin
        ring_after = ring_next(ring_after);
      end
    end
  endfunction

  assign aw_used = {4'd0, aw_valid} + {1'b0, aw_count};
  assign w_used = {4'd0, w_valid} + {1'b0, w_count};
  assign blocked = (aw_used == 5'(SKID)) || (w_used == 5'(SKID));
  assign pair_room = (aw_used <= 5'(SKID - 2)) && (w_used <= 5'(SKID - 2)) && !staged;
  assign staged = stage_count != 0;
  assign staging_high = stage_count >= 4'd4;
  assign drain = staged && !blocked;
  assign busy = aw_valid || w_valid || staged || read_pending;
  assign port_used = (aw_used > w_used) ? aw_used : w_used;

  // port outputs, cut by the asserted reset at once since the peer is reset too
  assign m_axi_awvalid = aw_valid && rst_n;
  assign m_axi_awaddr = aw_addr;
  assign m_axi_wvalid = w_valid && !aw_ahead[4] && (aw_ahead != '0 || aw_valid) && rst_n;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = w_strb;
  assign aw_take = m_axi_awvalid && m_axi_awready;
  assign w_take = m_axi_wvalid && m_axi_wready;
  assign aw_done = aw_take;

  // choose what enters the port registers: a drained entry or a new beat
  assign stage_write = beat_valid && (blocked || staged);
  // a second read may follow at once while each channel has room for both
  assign stage_read = drain && !beat_valid && (!read_pending || (stage_count >= 4'd2 && w_used < 5'(SKID - 1) && aw_used < 5'(SKID - 1)));
  assign push_valid = read_pending || (beat_valid && !blocked && !staged);
  assign pair_push = pair_valid && beat_valid && pair_room;
  assign push_addr = read_pending ? stage_addr[read_slot] : beat_addr;
  assign push_data = read_pending ? ram_read_data : beat_data;
  assign push_strb = read_pending ? stage_strb[read_slot] : beat_strb;

  nrx_ram_64x256 u_stage (
    .clk(clk),
    .enable(stage_write || stage_read),
    .write(stage_write),
    .address({3'b000, stage_write ? stage_tail : stage_head}),
    .write_data(beat_data),
    .read_data(ram_read_data)
  );

  // staging pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
      read_pending <= 1'b0;
      read_slot <= '0;
    end else begin
      read_pending <= stage_read;
      if (stage_read) begin
        read_slot <= stage_head;
        stage_head <= stage_head + 3'd1;
      end
      if (stage_write) begin
        stage_tail <= stage_tail + 3'd1;
      end
      if (stage_write && !read_pending) begin
        stage_count <= stage_count + 4'd1;
      end else if (!stage_write && read_pending) begin
        stage_count <= stage_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_addr[stage_tail] <= beat_addr;
      stage_strb[stage_tail] <= beat_strb;
    end
  end

  // address channel: port register, then the ring
  //
  // When the port register takes the first beat of a pair straight, the
  // ring entry written with it is skipped, so the second beat is the head.
  logic aw_free;
  logic aw_direct;
  logic aw_pop;
  logic [1:0] aw_in;

  assign aw_free = !aw_valid || aw_take;
  assign aw_direct = push_valid && aw_free && aw_count == 4'd0;
  assign aw_pop = aw_free && aw_count != 4'd0;
  assign aw_in = {1'b0, push_valid} + {1'b0, pair_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_head <= '0;
      aw_tail <= '0;
      aw_count <= '0;
    end else begin
      if (aw_free) begin
        aw_valid <= (aw_count != 4'd0) || push_valid;
      end
      if (aw_pop || (aw_direct && pair_push)) begin
        aw_head <= ring_next(aw_head);
      end
      if (!aw_direct || pair_push) begin
        aw_tail <= ring_after(aw_tail, aw_in);
      end
      aw_count <= aw_count + {2'b00, aw_in} - {3'd0, aw_pop} - {3'd0, aw_direct};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free) begin
      aw_addr <= (aw_count != 4'd0) ? aw_ring_addr[aw_head] : push_addr;
    end
    if (push_valid) begin
      aw_ring_addr[aw_tail] <= push_addr;
    end
    if (pair_push) begin
      aw_ring_addr[ring_next(aw_tail)] <= pair_addr;
    end
  end

  // write channel: port register, then the ring, as the address channel
  logic w_free;
  logic w_direct;
  logic w_pop;
  logic [1:0] w_in;

  assign w_free = !w_valid || w_take;
  assign w_direct = push_valid && w_free && w_count == 4'd0;
  assign w_pop = w_free && w_count != 4'd0;
  assign w_in = {1'b0, push_valid} + {1'b0, pair_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_head <= '0;
      w_tail <= '0;
      w_count <= '0;
    end else begin
      if (w_free) begin
        w_valid <= (w_count != 4'd0) || push_valid;
      end
      if (w_pop || (w_direct && pair_push)) begin
        w_head <= ring_next(w_head);
      end
      if (!w_direct || pair_push) begin
        w_tail <= ring_after(w_tail, w_in);
      end
      w_count <= w_count + {2'b00, w_in} - {3'd0, w_pop} - {3'd0, w_direct};
    end
  end

  always_ff @(posedge clk) begin
    if (w_free) begin
      w_data <= (w_count != 4'd0) ? w_ring_data[w_head] : push_data;
      w_strb <= (w_count != 4'd0) ? w_ring_strb[w_head] : push_strb;
    end
    if (push_valid) begin
      w_ring_data[w_tail] <= push_data;
      w_ring_strb[w_tail] <= push_strb;
    end
    if (pair_push) begin
      w_ring_data[ring_next(w_tail)] <= pair_data;
      w_ring_strb[ring_next(w_tail)] <= pair_strb;
    end
  end

  // AWs taken less W beats taken; -1 while a W has gone ahead of its offered AW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ahead <= '0;
    end else if (aw_take && !w_take) begin
      aw_ahead <= aw_ahead + 5'd1;
    end else if (!aw_take && w_take) begin
      aw_ahead <= aw_ahead - 5'd1;
    end
  end

endmodule
