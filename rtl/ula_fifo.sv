module ula_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  // the oldest entry waits in pop_data, the others in a circular body
  localparam int BODY = DEPTH - 1;
  localparam int PTR_W = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_W = $clog2(BODY + 1);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(BODY - 1);
  localparam logic [COUNT_W-1:0] BODY_FULL = COUNT_W'(BODY);

  logic [WIDTH-1:0]   body [BODY];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] body_count;
  logic [COUNT_W-1:0] body_count_next;
  logic               head_valid;
  logic               full;

  logic push;
  logic pop;
  logic body_empty;
  logic push_to_head;
  logic push_to_body;
  logic refill;

  assign push_ready = ~full;
  assign pop_valid = head_valid;
  assign empty = ~head_valid;

  assign push = push_valid & ~full;
  assign pop = head_valid & pop_ready;
  assign body_empty = (body_count == '0);
  assign push_to_head = push & (~head_valid | (pop & body_empty));
  assign push_to_body = push & ~push_to_head;
  assign refill = pop & ~body_empty;

  always_comb begin
    body_count_next = body_count;
    if (push_to_body & ~refill) begin
      body_count_next = body_count + 1'b1;
    end else if (refill & ~push_to_body) begin
      body_count_next = body_count - 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      full <= 1'b0;
      body_count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push_to_head | refill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      full <= (body_count_next == BODY_FULL);
      body_count <= body_count_next;
      if (push_to_body) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (refill) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (refill) begin
      pop_data <= body[read_ptr];
    end else if (push_to_head) begin
      pop_data <= push_data;
    end
    if (push_to_body) begin
      body[write_ptr] <= push_data;
    end
  end

endmodule
