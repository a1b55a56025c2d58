module ula
  import ula_pkg::*;
#(
  parameter int AES_UNITS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // axi read master
  output logic [4:0]   axi_rd_arid,
  output logic [39:0]  axi_rd_araddr,
  output logic [7:0]   axi_rd_arlen,
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  input  logic [4:0]   axi_rd_rid,
  input  logic [127:0] axi_rd_rdata,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready,

  // axi write master
  output logic [39:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [127:0] axi_wr_wdata,
  output logic [15:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  input  logic [1:0]   axi_wr_bresp,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_reset;
  logic reg_reset;

  ula_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .reset     (core_reset)
  );

  ula_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .reset     (reg_reset)
  );

  // register port
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        bus_ack;
  logic        irq_level;

  ula_reg_bridge u_reg_bridge (
    .reg_clk    (reg_clk),
    .reg_reset  (reg_reset),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .irq_level  (irq_level),
    .irq        (irq),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata),
    .bus_ack    (bus_ack)
  );

  logic         enable;
  logic [39:4]  ring_base;
  logic [15:0]  ring_slots;
  logic [15:0]  ring_posted;
  logic         ring_next_write;
  logic [15:0]  ring_next_wdata;
  logic [15:0]  ring_next;
  logic         walker_idle;
  logic         stopped;
  logic [3:0]   error_cause;
  logic [15:0]  error_slot;
  logic         error_clear;
  logic         ctx_cmd_valid;
  logic         ctx_cmd_write;
  logic [5:0]   ctx_cmd_index;
  logic [255:0] ctx_wdata;
  logic [255:0] ctx_rdata;
  logic         ctx_done;
  logic         ctx_refused;
  logic         ctx_commit;
  logic         block_done;
  logic         block_failed;
  logic         system_idle;

  ula_reg_bank u_reg_bank (
    .clk             (core_clk),
    .reset           (core_reset),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .bus_ack         (bus_ack),
    .irq_level       (irq_level),
    .enable          (enable),
    .ring_base       (ring_base),
    .ring_slots      (ring_slots),
    .ring_posted     (ring_posted),
    .ring_next_write (ring_next_write),
    .ring_next_wdata (ring_next_wdata),
    .ring_next       (ring_next),
    .system_idle     (system_idle),
    .stopped         (stopped),
    .error_cause     (error_cause),
    .error_slot      (error_slot),
    .error_clear     (error_clear),
    .ctx_cmd_valid   (ctx_cmd_valid),
    .ctx_cmd_write   (ctx_cmd_write),
    .ctx_cmd_index   (ctx_cmd_index),
    .ctx_wdata       (ctx_wdata),
    .ctx_rdata       (ctx_rdata),
    .ctx_done        (ctx_done),
    .ctx_refused     (ctx_refused),
    .block_done      (block_done),
    .block_failed    (block_failed)
  );

  // descriptor walker
  logic         ring_ar_valid;
  logic         ring_ar_ready;
  logic [39:0]  ring_ar_addr;
  logic [7:0]   ring_ar_len;
  logic         ring_r_valid;
  logic [127:0] ring_r_data;
  logic [1:0]   ring_r_resp;
  logic         ring_r_last;
  logic         data_read_error;
  logic         write_error;

  logic         frag_in_valid;
  logic         frag_in_ready;
  frag_cmd_t    frag_in;
  logic         ks_post_valid;
  logic         ks_post_ready;
  ks_post_t     ks_post;
  logic         align_in_valid;
  logic         align_in_ready;
  align_cmd_t   align_in;

  ula_walker u_walker (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .ring_base       (ring_base),
    .ring_slots      (ring_slots),
    .ring_posted     (ring_posted),
    .ring_next_write (ring_next_write),
    .ring_next_wdata (ring_next_wdata),
    .ring_next       (ring_next),
    .walker_idle     (walker_idle),
    .system_idle     (system_idle),
    .stopped         (stopped),
    .error_cause     (error_cause),
    .error_slot      (error_slot),
    .error_clear     (error_clear),
    .data_read_error (data_read_error),
    .write_error     (write_error),
    .ctx_cmd_valid   (ctx_cmd_valid),
    .ctx_cmd_write   (ctx_cmd_write),
    .ctx_cmd_index   (ctx_cmd_index),
    .ctx_wdata       (ctx_wdata),
    .ctx_rdata       (ctx_rdata),
    .ctx_done        (ctx_done),
    .ctx_refused     (ctx_refused),
    .ctx_commit      (ctx_commit),
    .ring_ar_valid   (ring_ar_valid),
    .ring_ar_ready   (ring_ar_ready),
    .ring_ar_addr    (ring_ar_addr),
    .ring_ar_len     (ring_ar_len),
    .ring_r_valid    (ring_r_valid),
    .ring_r_data     (ring_r_data),
    .ring_r_resp     (ring_r_resp),
    .ring_r_last     (ring_r_last),
    .frag_valid      (frag_in_valid),
    .frag_ready      (frag_in_ready),
    .frag            (frag_in),
    .ks_valid        (ks_post_valid),
    .ks_ready        (ks_post_ready),
    .ks              (ks_post),
    .align_valid     (align_in_valid),
    .align_ready     (align_in_ready),
    .align           (align_in)
  );

  // key store
  logic         ks_in_valid;
  logic         ks_in_ready;
  ks_cmd_t      ks_in;
  logic [2:0]   key_slot;
  logic         key_last;
  logic [127:0] slot_key;
  logic [4:0]   slot_bearer;

  ula_key_store u_key_store (
    .clk        (core_clk),
    .reset      (core_reset),
    .commit     (ctx_commit),
    .post_valid (ks_post_valid),
    .post_ready (ks_post_ready),
    .post       (ks_post),
    .cmd_valid  (ks_in_valid),
    .cmd_ready  (ks_in_ready),
    .cmd        (ks_in),
    .use_slot   (key_slot),
    .use_last   (key_last),
    .use_key    (slot_key),
    .use_bearer (slot_bearer)
  );

  // command fifos
  logic       frag_valid;
  logic       frag_ready;
  frag_cmd_t  frag;
  logic       frag_fifo_empty;
  logic       ks_valid;
  logic       ks_ready;
  ks_cmd_t    ks;
  logic       ks_fifo_empty;
  logic       align_valid;
  logic       align_ready;
  align_cmd_t align;
  logic       align_fifo_empty;

  ula_fifo #(
    .WIDTH ($bits(frag_cmd_t)),
    .DEPTH (CMD_DEPTH)
  ) u_frag_fifo (
    .clk         (core_clk),
    .reset       (core_reset),
    .push_valid  (frag_in_valid),
    .push_ready  (frag_in_ready),
    .push_data   (frag_in),
    .pop_valid   (frag_valid),
    .pop_ready   (frag_ready),
    .pop_data    (frag),
    .empty       (frag_fifo_empty)
  );

  ula_fifo #(
    .WIDTH ($bits(ks_cmd_t)),
    .DEPTH (CMD_DEPTH)
  ) u_ks_fifo (
    .clk         (core_clk),
    .reset       (core_reset),
    .push_valid  (ks_in_valid),
    .push_ready  (ks_in_ready),
    .push_data   (ks_in),
    .pop_valid   (ks_valid),
    .pop_ready   (ks_ready),
    .pop_data    (ks),
    .empty       (ks_fifo_empty)
  );

  ula_fifo #(
    .WIDTH ($bits(align_cmd_t)),
    .DEPTH (CMD_DEPTH)
  ) u_align_fifo (
    .clk         (core_clk),
    .reset       (core_reset),
    .push_valid  (align_in_valid),
    .push_ready  (align_in_ready),
    .push_data   (align_in),
    .pop_valid   (align_valid),
    .pop_ready   (align_ready),
    .pop_data    (align),
    .empty       (align_fifo_empty)
  );

  // axi read port
  logic         gather_ar_valid;
  logic         gather_ar_ready;
  logic [3:0]   gather_ar_id;
  logic [39:0]  gather_ar_addr;
  logic [7:0]   gather_ar_len;
  logic         gather_r_valid;
  logic [3:0]   gather_r_id;
  logic [127:0] gather_r_data;
  logic [1:0]   gather_r_resp;
  logic         gather_r_last;
  logic         read_port_idle;

  ula_axi_read_port u_axi_read_port (
    .clk             (core_clk),
    .reset           (core_reset),
    .ring_ar_valid   (ring_ar_valid),
    .ring_ar_ready   (ring_ar_ready),
    .ring_ar_addr    (ring_ar_addr),
    .ring_ar_len     (ring_ar_len),
    .ring_r_valid    (ring_r_valid),
    .ring_r_data     (ring_r_data),
    .ring_r_resp     (ring_r_resp),
    .ring_r_last     (ring_r_last),
    .gather_ar_valid (gather_ar_valid),
    .gather_ar_ready (gather_ar_ready),
    .gather_ar_id    (gather_ar_id),
    .gather_ar_addr  (gather_ar_addr),
    .gather_ar_len   (gather_ar_len),
    .gather_r_valid  (gather_r_valid),
    .gather_r_id     (gather_r_id),
    .gather_r_data   (gather_r_data),
    .gather_r_resp   (gather_r_resp),
    .gather_r_last   (gather_r_last),
    .idle            (read_port_idle),
    .axi_rd_arid     (axi_rd_arid),
    .axi_rd_araddr   (axi_rd_araddr),
    .axi_rd_arlen    (axi_rd_arlen),
    .axi_rd_arvalid  (axi_rd_arvalid),
    .axi_rd_arready  (axi_rd_arready),
    .axi_rd_rid      (axi_rd_rid),
    .axi_rd_rdata    (axi_rd_rdata),
    .axi_rd_rresp    (axi_rd_rresp),
    .axi_rd_rlast    (axi_rd_rlast),
    .axi_rd_rvalid   (axi_rd_rvalid),
    .axi_rd_rready   (axi_rd_rready)
  );

  // gather reader
  logic                   place_in_valid;
  logic                   place_in_ready;
  placement_t             place_in;
  logic [GATHER_TAGS-1:0] burst_done;
  logic [GATHER_TAGS-1:0] burst_error;
  logic                   burst_release;
  logic [3:0]             burst_release_tag;
  logic                   stage_read;
  logic [8:0]             stage_read_row;
  logic                   stage_read_stall;
  logic [127:0]           stage_data0;
  logic [127:0]           stage_data1;
  logic                   reader_idle;

  ula_gather_reader u_gather_reader (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .frag_valid        (frag_valid),
    .frag_ready        (frag_ready),
    .frag              (frag),
    .ar_valid          (gather_ar_valid),
    .ar_ready          (gather_ar_ready),
    .ar_id             (gather_ar_id),
    .ar_addr           (gather_ar_addr),
    .ar_len            (gather_ar_len),
    .r_valid           (gather_r_valid),
    .r_id              (gather_r_id),
    .r_data            (gather_r_data),
    .r_resp            (gather_r_resp),
    .r_last            (gather_r_last),
    .place_valid       (place_in_valid),
    .place_ready       (place_in_ready),
    .place             (place_in),
    .burst_done        (burst_done),
    .burst_error       (burst_error),
    .burst_release     (burst_release),
    .burst_release_tag (burst_release_tag),
    .stage_read        (stage_read),
    .stage_read_row    (stage_read_row),
    .stage_read_stall  (stage_read_stall),
    .stage_data0       (stage_data0),
    .stage_data1       (stage_data1),
    .data_read_error   (data_read_error),
    .idle              (reader_idle)
  );

  logic       place_valid;
  logic       place_ready;
  placement_t place;
  logic       place_fifo_empty;

  ula_fifo #(
    .WIDTH ($bits(placement_t)),
    .DEPTH (GATHER_TAGS)
  ) u_place_fifo (
    .clk         (core_clk),
    .reset       (core_reset),
    .push_valid  (place_in_valid),
    .push_ready  (place_in_ready),
    .push_data   (place_in),
    .pop_valid   (place_valid),
    .pop_ready   (place_ready),
    .pop_data    (place),
    .empty       (place_fifo_empty)
  );

  // keystream unit
  logic         key_valid;
  logic         key_pop;
  logic [127:0] key_data;
  logic         keystream_idle;

  ula_keystream #(
    .AES_UNITS (AES_UNITS)
  ) u_keystream (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .cmd_valid  (ks_valid),
    .cmd_ready  (ks_ready),
    .cmd        (ks),
    .key_slot   (key_slot),
    .key_last   (key_last),
    .key        (slot_key),
    .bearer     (slot_bearer),
    .out_valid  (key_valid),
    .out_pop    (key_pop),
    .out_data   (key_data),
    .idle       (keystream_idle)
  );

  // aligner
  logic         out_write;
  logic         out_bank;
  logic [7:0]   out_addr;
  logic [127:0] out_data;
  logic         handoff_valid;
  logic         handoff_ready;
  handoff_t     handoff;
  logic [1:0]   bank_release;
  logic         aligner_idle;

  ula_aligner u_aligner (
    .clk               (core_clk),
    .reset             (core_reset),
    .cmd_valid         (align_valid),
    .cmd_ready         (align_ready),
    .cmd               (align),
    .place_valid       (place_valid),
    .place_ready       (place_ready),
    .place             (place),
    .burst_done        (burst_done),
    .burst_error       (burst_error),
    .burst_release     (burst_release),
    .burst_release_tag (burst_release_tag),
    .stage_read        (stage_read),
    .stage_read_row    (stage_read_row),
    .stage_read_stall  (stage_read_stall),
    .stage_data0       (stage_data0),
    .stage_data1       (stage_data1),
    .key_valid         (key_valid),
    .key_pop           (key_pop),
    .key_data          (key_data),
    .out_write         (out_write),
    .out_bank          (out_bank),
    .out_addr          (out_addr),
    .out_data          (out_data),
    .handoff_valid     (handoff_valid),
    .handoff_ready     (handoff_ready),
    .handoff           (handoff),
    .bank_release      (bank_release),
    .idle              (aligner_idle)
  );

  // transport-block writer
  logic writer_idle;

  ula_writer u_writer (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .out_write      (out_write),
    .out_bank       (out_bank),
    .out_addr       (out_addr),
    .out_data       (out_data),
    .handoff_valid  (handoff_valid),
    .handoff_ready  (handoff_ready),
    .handoff        (handoff),
    .bank_release   (bank_release),
    .block_done     (block_done),
    .block_failed   (block_failed),
    .write_error    (write_error),
    .idle           (writer_idle),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready)
  );

  // idle when nothing is queued or outstanding
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      system_idle <= 1'b1;
    end else begin
      system_idle <= walker_idle
                   & frag_fifo_empty
                   & ks_fifo_empty
                   & align_fifo_empty
                   & place_fifo_empty
                   & read_port_idle
                   & reader_idle
                   & keystream_idle
                   & aligner_idle
                   & writer_idle;
    end
  end

endmodule
