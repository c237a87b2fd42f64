// Placement write port and staging

module nrx_plc_out (
  input  logic clk,
  input  logic rst_n,

  // write beats from the realigner
  input  logic beat_valid,
  input  logic [63:0] beat_addr,
  input  logic [255:0] beat_data,
  input  logic [31:0] beat_strb,

  // state seen by the pipeline
  output logic blocked,
  output logic staged,
  output logic staging_high,
  output logic drain,
  output logic busy,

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

  // address and write channel registers with their skids
  logic [2:0] aw_valid;
  logic [2:0][63:0] aw_addr;
  logic [2:0] w_valid;
  logic [2:0][255:0] w_data;
  logic [2:0][31:0] w_strb;
  logic [1:0] aw_ahead;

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
  logic [63:0] push_addr;
  logic [255:0] push_data;
  logic [31:0] push_strb;
  logic stage_write;
  logic stage_read;
  logic aw_take;
  logic w_take;

  assign blocked = aw_valid[2] || w_valid[2];
  assign staged = stage_count != 0;
  assign staging_high = stage_count >= 4'd4;
  assign drain = staged && !blocked;
  assign busy = (aw_valid != 3'b000) || (w_valid != 3'b000) || staged || read_pending;

  // port outputs, cut by the asserted reset at once since the peer is reset too
  assign m_axi_awvalid = aw_valid[0] && rst_n;
  assign m_axi_awaddr = aw_addr[0];
  assign m_axi_wvalid = w_valid[0] && (aw_ahead != 2'd0) && rst_n;
  assign m_axi_wdata = w_data[0];
  assign m_axi_wstrb = w_strb[0];
  assign aw_take = m_axi_awvalid && m_axi_awready;
  assign w_take = m_axi_wvalid && m_axi_wready;
  assign aw_done = aw_take;

  // choose what enters the port registers: a drained entry or a new beat
  assign stage_write = beat_valid && (blocked || staged);
  // a second read may follow at once while both queues hold one entry at most
  assign stage_read = drain && !beat_valid && (!read_pending || (stage_count >= 4'd2 && !w_valid[1] && !aw_valid[1]));
  assign push_valid = read_pending || (beat_valid && !blocked && !staged);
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

  // address channel, three entries in order, entry 0 on the port
  logic [2:0] aw_shift_valid;
  logic [2:0][63:0] aw_shift_addr;
  logic [2:0] aw_next_valid;
  logic [2:0][63:0] aw_next_addr;

  always_comb begin
    aw_shift_valid = aw_valid;
    aw_shift_addr = aw_addr;
    if (aw_take) begin
      aw_shift_valid = {1'b0, aw_valid[2:1]};
      aw_shift_addr = {aw_addr[2], aw_addr[2:1]};
    end
    aw_next_valid = aw_shift_valid;
    aw_next_addr = aw_shift_addr;
    if (push_valid) begin
      if (!aw_shift_valid[0]) begin
        aw_next_valid[0] = 1'b1;
        aw_next_addr[0] = push_addr;
      end else if (!aw_shift_valid[1]) begin
        aw_next_valid[1] = 1'b1;
        aw_next_addr[1] = push_addr;
      end else begin
        aw_next_valid[2] = 1'b1;
        aw_next_addr[2] = push_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= '0;
    end else begin
      aw_valid <= aw_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    aw_addr <= aw_next_addr;
  end

  // write channel, three entries in order, entry 0 on the port
  logic [2:0] w_shift_valid;
  logic [2:0][255:0] w_shift_data;
  logic [2:0][31:0] w_shift_strb;
  logic [2:0] w_next_valid;
  logic [2:0][255:0] w_next_data;
  logic [2:0][31:0] w_next_strb;

  always_comb begin
    w_shift_valid = w_valid;
    w_shift_data = w_data;
    w_shift_strb = w_strb;
    if (w_take) begin
      w_shift_valid = {1'b0, w_valid[2:1]};
      w_shift_data = {w_data[2], w_data[2:1]};
      w_shift_strb = {w_strb[2], w_strb[2:1]};
    end
    w_next_valid = w_shift_valid;
    w_next_data = w_shift_data;
    w_next_strb = w_shift_strb;
    if (push_valid) begin
      if (!w_shift_valid[0]) begin
        w_next_valid[0] = 1'b1;
        w_next_data[0] = push_data;
        w_next_strb[0] = push_strb;
      end else if (!w_shift_valid[1]) begin
        w_next_valid[1] = 1'b1;
        w_next_data[1] = push_data;
        w_next_strb[1] = push_strb;
      end else begin
        w_next_valid[2] = 1'b1;
        w_next_data[2] = push_data;
        w_next_strb[2] = push_strb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
    end else begin
      w_valid <= w_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_data <= w_next_data;
    w_strb <= w_next_strb;
  end

  // a W beat leaves only once its AW has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ahead <= '0;
    end else if (aw_take && !w_take) begin
      aw_ahead <= aw_ahead + 2'd1;
    end else if (!aw_take && w_take) begin
      aw_ahead <= aw_ahead - 2'd1;
    end
  end

endmodule
