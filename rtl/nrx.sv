// NRX top level

module nrx
  import nrx_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_fab_n,

  // stream in, clk_mac
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [8:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // registers, clk_fab
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // write master, clk_core
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp,

  // commands and completions, clk_core
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [63:0] cpl_data,

  // crossing bus, clk_core
  input  logic [287:0] txrd_in,
  output logic [287:0] txrd_out,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic gclk_parse;
  logic gclk_crc;
  logic gclk_place;
  logic gclk_recall;
  logic rst_core_sync_n;
  logic rst_mac_sync_n;
  logic rst_fab_sync_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic mac_reset_seen;
  logic ahb_fab_rst_n;
  logic ahb_core_rst_n;
  logic wake_parse;
  logic wake_crc;
  logic wake_place;
  logic wake_recall;

  // ingress to parser
  logic ing_valid;
  logic ing_ready;
  logic [255:0] ing_data;
  logic [5:0] ing_count;
  logic ing_first;
  logic ing_last;
  logic [7:0] ing_qid;
  logic ing_next_valid;
  logic [7:0] ing_next_qid;
  logic head_valid;
  logic [7:0] head_qid;
  logic read_allow;
  logic prs_read_ready;
  logic plc_read_ready;
  logic [1:0] prs_inner_beats;
  logic [2:0] parse_beats;
  logic [2:0] parse_firsts;
  logic head_first;
  logic [1:0] prs_inner_firsts;
  logic rcl_read_room;
  logic core_ready;

  // parsed beats to placement
  logic pb_valid;
  logic pb_hold;
  logic [7:0] pb_qid;
  logic [255:0] pb_data;
  logic pb_first;
  logic pb_last;
  logic [PIECES-1:0] pb_piece_valid;
  logic [PIECES-1:0][8:0] pb_piece_slot;
  logic [PIECES-1:0] pb_hdr_valid;
  logic [PIECES-1:0][1:0] pb_hdr_status;
  logic [PIECES-1:0][7:0] pb_hdr_type;
  logic [PIECES-1:0][7:0] pb_hdr_flags;
  logic [PIECES-1:0][15:0] pb_hdr_cid;
  logic [PIECES-1:0][31:0] pb_hdr_plen;
  logic [PIECES-1:0][31:0] pb_hdr_datao;
  logic [PIECES-1:0][31:0] pb_hdr_datal;
  logic [PIECES-1:0][191:0] pb_hdr_bytes;
  logic [PIECES-1:0] pb_data_valid;
  logic [PIECES-1:0][4:0] pb_data_start;
  logic [PIECES-1:0][5:0] pb_data_count;
  logic [PIECES-1:0][31:0] pb_data_offset;
  logic [PIECES-1:0] pb_end_valid;
  logic [PIECES-1:0] pb_end_ddgst_ok;
  logic [PIECES-1:0][7:0] pb_end_flags;
  logic pb_stop_valid;
  logic [7:0] pb_stop_code;

  // queue commands to parser
  logic qcmd_valid;
  logic qcmd_ready;
  logic qcmd_open;
  logic [7:0] qcmd_qid;
  logic qcmd_hdgst;
  logic qcmd_ddgst;
  logic qcmd_reached;
  logic [6:0] unread_beats;
  logic beat_read;

  // registers and counters
  logic cfg_enable;
  logic [EVENTS-1:0] ev_ing;
  logic [EVENTS-1:0] ev_prs;
  logic [EVENTS-1:0] ev_plc;
  logic [EVENTS-1:0] ev_rcl;
  logic prs_clear_busy;
  logic plc_clear_busy;

  // scan outputs until stitching
  assign scan_out = '0;

  // clocks, gates and resets
  nrx_crg u_crg (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(scan_en),
    .wake_parse(wake_parse),
    .wake_crc(wake_crc),
    .wake_place(wake_place),
    .wake_recall(wake_recall),
    .gclk_parse(gclk_parse),
    .gclk_crc(gclk_crc),
    .gclk_place(gclk_place),
    .gclk_recall(gclk_recall),
    .rst_core_sync_n(rst_core_sync_n),
    .rst_mac_sync_n(rst_mac_sync_n),
    .rst_fab_sync_n(rst_fab_sync_n),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .mac_reset_seen(mac_reset_seen),
    .ahb_fab_rst_n(ahb_fab_rst_n),
    .ahb_core_rst_n(ahb_core_rst_n)
  );

  // crossing bus
  nrx_txrd u_txrd (
    .clk(clk_core),
    .txrd_in(txrd_in),
    .txrd_out(txrd_out)
  );

  // ingress FIFO
  nrx_ing u_ing (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .core_ready(core_ready),
    .cfg_enable(cfg_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_count(ing_count),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_qid(ing_qid),
    .ing_next_valid(ing_next_valid),
    .ing_next_qid(ing_next_qid),
    .head_valid(head_valid),
    .head_qid(head_qid),
    .head_first(head_first),
    .unread_beats(unread_beats),
    .beat_read(beat_read),
    .read_allow(read_allow),
    .ev(ev_ing)
  );

  // BEGIN parser and CRC
  // parser to data digest unit
  logic crc_feed;
  logic crc_mem_enable;
  logic crc_mem_write;
  logic [7:0] crc_mem_address;
  logic [1:0] crc_mem_source;
  logic crc_ra_load;
  logic crc_ra_from_wb;
  logic crc_ra_arriving;
  logic crc_stage3_load;
  logic crc_stage4_load;
  logic crc_advance;
  logic [255:0] crc_data;
  logic [5:0] crc_lane0_start;
  logic [5:0] crc_lane0_end;
  logic crc_lane0_fresh;
  logic [5:0] crc_lane1_start;
  logic [5:0] crc_lane1_end;
  logic crc_keep_lane1;
  logic crc_lane0_ok;
  logic crc_lane1_ok;

  nrx_prs u_prs (
    .clk(gclk_parse),
    .rst_n(rst_core_sync_n),
    .mac_reset_seen(mac_reset_seen),
    .clear_busy(prs_clear_busy),
    .wake(wake_parse),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_count(ing_count),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_qid(ing_qid),
    .ing_next_valid(ing_next_valid),
    .ing_next_qid(ing_next_qid),
    .head_valid(head_valid),
    .head_qid(head_qid),
    .head_first(head_first),
    .read_ready(prs_read_ready),
    .inner_beats(prs_inner_beats),
    .inner_firsts(prs_inner_firsts),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_open(qcmd_open),
    .qcmd_qid(qcmd_qid),
    .qcmd_hdgst(qcmd_hdgst),
    .qcmd_ddgst(qcmd_ddgst),
    .qcmd_reached(qcmd_reached),
    .pb_valid(pb_valid),
    .pb_hold(pb_hold),
    .pb_qid(pb_qid),
    .pb_data(pb_data),
    .pb_first(pb_first),
    .pb_last(pb_last),
    .pb_piece_valid(pb_piece_valid),
    .pb_piece_slot(pb_piece_slot),
    .pb_hdr_valid(pb_hdr_valid),
    .pb_hdr_status(pb_hdr_status),
    .pb_hdr_type(pb_hdr_type),
    .pb_hdr_flags(pb_hdr_flags),
    .pb_hdr_cid(pb_hdr_cid),
    .pb_hdr_plen(pb_hdr_plen),
    .pb_hdr_datao(pb_hdr_datao),
    .pb_hdr_datal(pb_hdr_datal),
    .pb_hdr_bytes(pb_hdr_bytes),
    .pb_data_valid(pb_data_valid),
    .pb_data_start(pb_data_start),
    .pb_data_count(pb_data_count),
    .pb_data_offset(pb_data_offset),
    .pb_end_valid(pb_end_valid),
    .pb_end_ddgst_ok(pb_end_ddgst_ok),
    .pb_end_flags(pb_end_flags),
    .pb_stop_valid(pb_stop_valid),
    .pb_stop_code(pb_stop_code),
    .ev(ev_prs),
    .crc_feed(crc_feed),
    .crc_mem_enable(crc_mem_enable),
    .crc_mem_write(crc_mem_write),
    .crc_mem_address(crc_mem_address),
    .crc_mem_source(crc_mem_source),
    .crc_ra_load(crc_ra_load),
    .crc_ra_from_wb(crc_ra_from_wb),
    .crc_ra_arriving(crc_ra_arriving),
    .crc_stage3_load(crc_stage3_load),
    .crc_stage4_load(crc_stage4_load),
    .crc_advance(crc_advance),
    .crc_data(crc_data),
    .crc_lane0_start(crc_lane0_start),
    .crc_lane0_end(crc_lane0_end),
    .crc_lane0_fresh(crc_lane0_fresh),
    .crc_lane1_start(crc_lane1_start),
    .crc_lane1_end(crc_lane1_end),
    .crc_keep_lane1(crc_keep_lane1),
    .crc_lane0_ok(crc_lane0_ok),
    .crc_lane1_ok(crc_lane1_ok)
  );

  nrx_crc u_crc (
    .clk(gclk_crc),
    .rst_n(rst_core_sync_n),
    .wake(wake_crc),
    .feed(crc_feed),
    .mem_enable(crc_mem_enable),
    .mem_write(crc_mem_write),
    .mem_address(crc_mem_address),
    .mem_source(crc_mem_source),
    .ra_load(crc_ra_load),
    .ra_from_wb(crc_ra_from_wb),
    .ra_arriving(crc_ra_arriving),
    .stage3_load(crc_stage3_load),
    .stage4_load(crc_stage4_load),
    .advance(crc_advance),
    .data(crc_data),
    .lane0_start(crc_lane0_start),
    .lane0_end(crc_lane0_end),
    .lane0_fresh(crc_lane0_fresh),
    .lane1_start(crc_lane1_start),
    .lane1_end(crc_lane1_end),
    .keep_lane1(crc_keep_lane1),
    .lane0_ok(crc_lane0_ok),
    .lane1_ok(crc_lane1_ok)
  );
  // END parser and CRC

  // BEGIN placement and recall
  logic rcl_feed;
  logic rcl_write_valid;
  logic [8:0] rcl_write_slot;
  logic [2:0] rcl_write_gen;
  logic rcl_pair_valid;
  logic [8:0] rcl_pair_slot;
  logic [2:0] rcl_pair_gen;
  logic rcl_entry_valid;
  logic [63:0] rcl_entry_word;
  logic [8:0] rcl_entry_slot;
  logic [2:0] rcl_entry_gen;
  logic rcl_entry_header;
  logic rcl_entry_free;
  logic rcl_entry_ack;
  logic rcl_entry_parked;
  logic rcl_second_valid;
  logic [63:0] rcl_second_word;
  logic [8:0] rcl_second_slot;
  logic [2:0] rcl_second_gen;
  logic rcl_second_free;
  logic [PIECES-1:0] rcl_header_push;
  logic [PIECES-1:0][191:0] rcl_header_bytes;
  logic [5:0] rcl_entry_count;
  logic [3:0] rcl_header_count;
  logic rcl_write_room;
  logic rcl_busy;
  logic rcl_request_valid;
  logic [8:0] rcl_request_slot;
  logic [2:0] rcl_request_gen;
  logic rcl_request_take;

  nrx_plc u_plc (
    .clk(gclk_place),
    .clk_free(clk_core),
    .rst_n(rst_core_sync_n),
    .core_ready(core_ready),
    .clear_busy(plc_clear_busy),
    .wake(wake_place),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_open(qcmd_open),
    .qcmd_qid(qcmd_qid),
    .qcmd_hdgst(qcmd_hdgst),
    .qcmd_ddgst(qcmd_ddgst),
    .qcmd_reached(qcmd_reached),
    .unread_beats(unread_beats),
    .beat_read(beat_read),
    .pb_valid(pb_valid),
    .pb_hold(pb_hold),
    .parse_beats(parse_beats),
    .parse_firsts(parse_firsts),
    .rcl_read_room(rcl_read_room),
    .read_ready(plc_read_ready),
    .pb_qid(pb_qid),
    .pb_data(pb_data),
    .pb_first(pb_first),
    .pb_last(pb_last),
    .pb_piece_valid(pb_piece_valid),
    .pb_piece_slot(pb_piece_slot),
    .pb_hdr_valid(pb_hdr_valid),
    .pb_hdr_status(pb_hdr_status),
    .pb_hdr_type(pb_hdr_type),
    .pb_hdr_flags(pb_hdr_flags),
    .pb_hdr_cid(pb_hdr_cid),
    .pb_hdr_plen(pb_hdr_plen),
    .pb_hdr_datao(pb_hdr_datao),
    .pb_hdr_datal(pb_hdr_datal),
    .pb_hdr_bytes(pb_hdr_bytes),
    .pb_data_valid(pb_data_valid),
    .pb_data_start(pb_data_start),
    .pb_data_count(pb_data_count),
    .pb_data_offset(pb_data_offset),
    .pb_end_valid(pb_end_valid),
    .pb_end_ddgst_ok(pb_end_ddgst_ok),
    .pb_end_flags(pb_end_flags),
    .pb_stop_valid(pb_stop_valid),
    .pb_stop_code(pb_stop_code),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .rcl_feed(rcl_feed),
    .rcl_write_valid(rcl_write_valid),
    .rcl_write_slot(rcl_write_slot),
    .rcl_write_gen(rcl_write_gen),
    .rcl_pair_valid(rcl_pair_valid),
    .rcl_pair_slot(rcl_pair_slot),
    .rcl_pair_gen(rcl_pair_gen),
    .rcl_entry_valid(rcl_entry_valid),
    .rcl_entry_word(rcl_entry_word),
    .rcl_entry_slot(rcl_entry_slot),
    .rcl_entry_gen(rcl_entry_gen),
    .rcl_entry_header(rcl_entry_header),
    .rcl_entry_free(rcl_entry_free),
    .rcl_entry_ack(rcl_entry_ack),
    .rcl_entry_parked(rcl_entry_parked),
    .rcl_second_valid(rcl_second_valid),
    .rcl_second_word(rcl_second_word),
    .rcl_second_slot(rcl_second_slot),
    .rcl_second_gen(rcl_second_gen),
    .rcl_second_free(rcl_second_free),
    .rcl_header_push(rcl_header_push),
    .rcl_header_bytes(rcl_header_bytes),
    .rcl_entry_count(rcl_entry_count),
    .rcl_header_count(rcl_header_count),
    .rcl_write_room(rcl_write_room),
    .rcl_busy(rcl_busy),
    .rcl_request_valid(rcl_request_valid),
    .rcl_request_slot(rcl_request_slot),
    .rcl_request_gen(rcl_request_gen),
    .rcl_request_take(rcl_request_take),
    .ev(ev_plc)
  );

  nrx_rcl u_rcl (
    .clk(gclk_recall),
    .clk_free(clk_core),
    .rst_n(rst_core_sync_n),
    .wake(wake_recall),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .plc_feed(rcl_feed),
    .write_valid(rcl_write_valid),
    .write_slot(rcl_write_slot),
    .write_gen(rcl_write_gen),
    .pair_valid(rcl_pair_valid),
    .pair_slot(rcl_pair_slot),
    .pair_gen(rcl_pair_gen),
    .entry_valid(rcl_entry_valid),
    .entry_word(rcl_entry_word),
    .entry_slot(rcl_entry_slot),
    .entry_gen(rcl_entry_gen),
    .entry_header(rcl_entry_header),
    .entry_free(rcl_entry_free),
    .entry_ack(rcl_entry_ack),
    .entry_parked(rcl_entry_parked),
    .second_valid(rcl_second_valid),
    .second_word(rcl_second_word),
    .second_slot(rcl_second_slot),
    .second_gen(rcl_second_gen),
    .second_free(rcl_second_free),
    .header_push(rcl_header_push),
    .header_bytes(rcl_header_bytes),
    .entry_count(rcl_entry_count),
    .header_count(rcl_header_count),
    .write_room(rcl_write_room),
    .read_room(rcl_read_room),
    .busy(rcl_busy),
    .request_valid(rcl_request_valid),
    .request_slot(rcl_request_slot),
    .request_gen(rcl_request_gen),
    .request_take(rcl_request_take),
    .ev(ev_rcl)
  );
  // END placement and recall

  // read admission
  // The FIFO reads a beat only when the parser will take it in the next cycle and placement can write it
  // within the latency bound.
  assign parse_beats = 3'(ing_valid) + 3'(prs_inner_beats);
  assign parse_firsts = 3'(ing_valid && ing_first) + 3'(prs_inner_firsts) + 3'(head_first);
  assign read_allow = prs_read_ready && plc_read_ready;

  // registers and counters
  assign core_ready = !prs_clear_busy && !plc_clear_busy;

  nrx_regs u_regs (
    .clk_fab(clk_fab),
    .clk_core(clk_core),
    .ahb_fab_rst_n(ahb_fab_rst_n),
    .ahb_core_rst_n(ahb_core_rst_n),
    .rst_core_sync_n(rst_core_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ready(core_ready),
    .fifo_rd_rst_n(fifo_rd_rst_n),
    .cfg_enable(cfg_enable),
    .ev(ev_ing | ev_prs | ev_plc | ev_rcl)
  );

endmodule
