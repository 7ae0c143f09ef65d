module records (
  input  wire        clk,
  input  wire        reset,
  input  wire        counters_clear,
  input  wire [31:0] event_mask,
  input  wire [15:0] event_count,
  input  wire [39:0] event_word,
  input  wire [15:0] event_column,
  input  wire        rec_credit,
  output reg         rec_valid,
  output wire [63:0] rec_data,
  output wire        record_sent,
  output reg  [5:0]  event_sum,
  output reg  [5:0]  record_drop_count
);

  localparam DEPTH = 4;

  integer b;
  integer c;
  integer p;

  // credit input register
  reg credit_seen;

  always @(posedge clk) begin
    if (reset)
      credit_seen <= 1'b0;
    else
      credit_seen <= rec_credit;
  end

  // first four events
  // events are ranked bank by bank and codeword by codeword, and the rank
  // saturates at 4 because the queue takes four at most
  reg [2:0]  offset;
  reg [4:0]  offset_sum;
  reg [2:0]  running;
  reg [3:0]  pick;
  reg [27:0] first_row;
  reg [39:0] first_group;
  reg [5:0]  event_total;
  integer    k;

  always @* begin
    offset = 3'd0;
    event_total = 6'd0;
    first_row = 28'd0;
    first_group = 40'd0;
    for (b = 0; b < 4; b = b + 1) begin
      running = offset;
      for (c = 0; c < 8; c = c + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          pick[k] = event_mask[8*b+c] & (running == k[2:0]);
          first_row[7*k +: 7] = first_row[7*k +: 7] | ({7{pick[k]}} & event_word[10*b+3 +: 7]);
          first_group[10*k +: 10] = first_group[10*k +: 10] | ({10{pick[k]}} & {event_column[4*b +: 4], event_word[10*b +: 3], c[2:0]});
        end
        if (event_mask[8*b+c] & (running != 3'd4))
          running = running + 3'd1;
      end
      offset_sum = {2'd0, offset} + {1'b0, event_count[4*b +: 4]};
      offset = (offset_sum > 5'd4) ? 3'd4 : offset_sum[2:0];
      event_total = event_total + {2'd0, event_count[4*b +: 4]};
    end
  end

  reg [27:0] candidate_row;
  reg [39:0] candidate_group;

  always @(posedge clk) begin
    if (reset)
      event_sum <= 6'd0;
    else
      event_sum <= event_total;
  end

  always @(posedge clk) begin
    candidate_row <= first_row;
    candidate_group <= first_group;
  end

  // record queue
  reg [DEPTH-1:0]    queue_valid;
  reg [1:0]          queue_head;
  reg [2:0]          queue_used;
  reg [10*DEPTH-1:0] queue_group;
  reg [7*DEPTH-1:0]  queue_row;
  reg [16*DEPTH-1:0] queue_number;
  reg [15:0]         event_number;

  wire        send = credit_seen & queue_valid[queue_head];
  wire [2:0]  remaining = queue_used - {2'd0, send};
  wire [2:0]  room = 3'd4 - remaining;
  wire [5:0]  accepted = (event_sum < {3'd0, room}) ? event_sum : {3'd0, room};
  wire [1:0]  tail = queue_head + queue_used[1:0];
  wire [15:0] number_base = counters_clear ? 16'd0 : event_number;
  wire [63:0] number_next = {number_base + 16'd3, number_base + 16'd2, number_base + 16'd1, number_base};

  reg [DEPTH-1:0]    queue_valid_next;
  reg [10*DEPTH-1:0] queue_group_next;
  reg [7*DEPTH-1:0]  queue_row_next;
  reg [16*DEPTH-1:0] queue_number_next;
  reg [1:0]          order;
  reg                fill;

  always @* begin
    for (p = 0; p < DEPTH; p = p + 1) begin
      order = p[1:0] - tail;
      fill = ({1'b0, order} < room) & ({4'd0, order} < event_sum);
      queue_group_next[10*p +: 10] = queue_group[10*p +: 10];
      queue_row_next[7*p +: 7] = queue_row[7*p +: 7];
      queue_number_next[16*p +: 16] = queue_number[16*p +: 16];
      if (fill) begin
        queue_group_next[10*p +: 10] = candidate_group[10*order +: 10];
        queue_row_next[7*p +: 7] = candidate_row[7*order +: 7];
        queue_number_next[16*p +: 16] = number_next[16*order +: 16];
      end
      queue_valid_next[p] = fill | (queue_valid[p] & ~(send & (queue_head == p[1:0])));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= {DEPTH{1'b0}};
      queue_head <= 2'd0;
      queue_used <= 3'd0;
      event_number <= 16'd0;
      record_drop_count <= 6'd0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_head <= queue_head + {1'b0, send};
      queue_used <= remaining + accepted[2:0];
      event_number <= number_base + {10'd0, event_sum};
      record_drop_count <= event_sum - accepted;
    end
  end

  always @(posedge clk) begin
    queue_group <= queue_group_next;
    queue_row <= queue_row_next;
    queue_number <= queue_number_next;
  end

  // output register
  reg [9:0]  out_group;
  reg [6:0]  out_row;
  reg [15:0] out_number;

  always @(posedge clk) begin
    if (reset)
      rec_valid <= 1'b0;
    else
      rec_valid <= send;
  end

  always @(posedge clk) begin
    if (send) begin
      out_group <= queue_group[10*queue_head +: 10];
      out_row <= queue_row[7*queue_head +: 7];
      out_number <= queue_number[16*queue_head +: 16];
    end
  end

  assign rec_data = {16'd0, out_number, 15'd0, out_row, out_group};
  assign record_sent = rec_valid;

endmodule
