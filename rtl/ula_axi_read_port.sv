module ula_axi_read_port
  import ula_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // ring fetch
  input  logic         ring_ar_valid,
  output logic         ring_ar_ready,
  input  logic [39:0]  ring_ar_addr,
  input  logic [7:0]   ring_ar_len,
  output logic         ring_r_valid,
  output logic [127:0] ring_r_data,
  output logic [1:0]   ring_r_resp,
  output logic         ring_r_last,

  // gather reads
  input  logic         gather_ar_valid,
  output logic         gather_ar_ready,
  input  logic [3:0]   gather_ar_id,
  input  logic [39:0]  gather_ar_addr,
  input  logic [7:0]   gather_ar_len,
  output logic         gather_r_valid,
  output logic [3:0]   gather_r_id,
  output logic [127:0] gather_r_data,
  output logic [1:0]   gather_r_resp,
  output logic         gather_r_last,

  output logic         idle,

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
  output logic         axi_rd_rready
);

  // ring request holding register
  logic        ring_held;
  logic [35:0] ring_addr;
  logic [3:0]  ring_len;

  // gather request queue, two entries so that the ready can come from a flop at full rate
  logic [1:0]  gather_count;
  logic [3:0]  gather_id [2];
  logic [35:0] gather_addr [2];
  logic [3:0]  gather_len [2];

  logic ar_load;
  logic ring_take;
  logic gather_take;
  logic ring_push;
  logic gather_push;

  assign ring_ar_ready = ~ring_held;
  assign gather_ar_ready = ~gather_count[1];

  assign ring_push = ring_ar_valid & ~ring_held;
  assign gather_push = gather_ar_valid & ~gather_count[1];

  // ring fetches go first: the walker bounds them to eight of four beats
  assign ar_load = ~axi_rd_arvalid | axi_rd_arready;
  assign ring_take = ar_load & ring_held;
  assign gather_take = ar_load & ~ring_held & (gather_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_held <= 1'b0;
    end else if (ring_push) begin
      ring_held <= 1'b1;
    end else if (ring_take) begin
      ring_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_addr <= ring_ar_addr[39:4];
      ring_len <= ring_ar_len[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_count <= 2'd0;
    end else begin
      gather_count <= gather_count + {1'b0, gather_push} - {1'b0, gather_take};
    end
  end

  // entry 0 is the head
  always_ff @(posedge clk) begin
    if (gather_take) begin
      gather_id[0] <= gather_id[1];
      gather_addr[0] <= gather_addr[1];
      gather_len[0] <= gather_len[1];
    end
    if (gather_push) begin
      if (gather_count == 2'd0 || (gather_count == 2'd1 && gather_take)) begin
        gather_id[0] <= gather_ar_id;
        gather_addr[0] <= gather_ar_addr[39:4];
        gather_len[0] <= gather_ar_len[3:0];
      end else begin
        gather_id[1] <= gather_ar_id;
        gather_addr[1] <= gather_ar_addr[39:4];
        gather_len[1] <= gather_ar_len[3:0];
      end
    end
  end

  // ar output slice
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rd_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_rd_arvalid <= ring_held | (gather_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_take) begin
      axi_rd_arid <= RING_RID;
      axi_rd_araddr <= {ring_addr, 4'd0};
      axi_rd_arlen <= {4'd0, ring_len};
    end else if (gather_take) begin
      axi_rd_arid <= {1'b0, gather_id[0]};
      axi_rd_araddr <= {gather_addr[0], 4'd0};
      axi_rd_arlen <= {4'd0, gather_len[0]};
    end
  end

  // r capture
  logic         r_valid;
  logic [4:0]   r_id;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rd_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      axi_rd_rready <= 1'b1;
      r_valid <= axi_rd_rvalid & axi_rd_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rd_rvalid & axi_rd_rready) begin
      r_id <= axi_rd_rid;
      r_data <= axi_rd_rdata;
      r_resp <= axi_rd_rresp;
      r_last <= axi_rd_rlast;
    end
  end

  // routing by id, ids 17 to 31 are never issued and are dropped
  assign ring_r_valid = r_valid & (r_id == RING_RID);
  assign ring_r_data = r_data;
  assign ring_r_resp = r_resp;
  assign ring_r_last = r_last;

  assign gather_r_valid = r_valid & ~r_id[4];
  assign gather_r_id = r_id[3:0];
  assign gather_r_data = r_data;
  assign gather_r_resp = r_resp;
  assign gather_r_last = r_last;

  // beat offsets and lengths above 15 beats are never requested
  logic unused;
  assign unused = ^{ring_ar_addr[3:0], ring_ar_len[7:4], gather_ar_addr[3:0], gather_ar_len[7:4]};

  assign idle = ~axi_rd_arvalid & ~ring_held & (gather_count == 2'd0) & ~r_valid;

endmodule
