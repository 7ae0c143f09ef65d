module tally (
  input  wire        clk,
  input  wire        reset,
  input  wire [31:0] event_mask,
  input  wire [39:0] event_word,
  input  wire [15:0] event_column,
  input  wire        clear_write,
  input  wire [7:0]  clear_address,
  input  wire        host_req,
  input  wire        host_write,
  input  wire [1:0]  host_sel,
  input  wire [7:0]  host_addr,
  input  wire [63:0] host_wdata,
  output wire        host_ack,
  output wire [63:0] host_rdata,
  output wire        ram_enable,
  output wire        ram_write,
  output wire [7:0]  ram_address,
  output wire [63:0] ram_write_data,
  input  wire [63:0] ram_read_data,
  output reg  [5:0]  tally_drop_count,
  output wire        idle
);

  localparam DEPTH = 4;
  localparam INPUTS = 8;

  integer i;
  integer p;
  integer t;

  // increments
  // each bank event gives two tally words {column, group[5:3], group[2]},
  // with one increment bit per tally
  reg [INPUTS-1:0]   input_valid;
  reg [8*INPUTS-1:0] input_address;

  always @* begin
    for (i = 0; i < INPUTS; i = i + 1) begin
      input_valid[i] = |event_mask[4*i +: 4];
      input_address[8*i +: 8] = {event_column[4*(i/2) +: 4], event_word[10*(i/2) +: 3], i[0]};
    end
  end

  // arrivals
  // at most two tally words a cycle go on to the queue, as many as bursts
  // can bring, and two equal words are joined, so a tally may take two
  reg [INPUTS-1:0] first_select;
  reg [INPUTS-1:0] second_select;
  reg              first_found;
  reg              second_found;
  reg [7:0]        first_address;
  reg [7:0]        second_address;
  reg [3:0]        first_mask;
  reg [3:0]        second_mask;
  reg [31:0]       early_dropped_next;

  always @* begin
    first_found = 1'b0;
    second_found = 1'b0;
    for (i = 0; i < INPUTS; i = i + 1) begin
      first_select[i] = input_valid[i] & ~first_found;
      second_select[i] = input_valid[i] & first_found & ~second_found;
      second_found = second_found | (input_valid[i] & first_found);
      first_found = first_found | input_valid[i];
    end
    first_address = 8'd0;
    second_address = 8'd0;
    first_mask = 4'd0;
    second_mask = 4'd0;
    for (i = 0; i < INPUTS; i = i + 1) begin
      first_address = first_address | ({8{first_select[i]}} & input_address[8*i +: 8]);
      second_address = second_address | ({8{second_select[i]}} & input_address[8*i +: 8]);
      first_mask = first_mask | ({4{first_select[i]}} & event_mask[4*i +: 4]);
      second_mask = second_mask | ({4{second_select[i]}} & event_mask[4*i +: 4]);
      early_dropped_next[4*i +: 4] = {4{~first_select[i] & ~second_select[i]}} & event_mask[4*i +: 4];
    end
  end

  wire joined = second_found & (first_address == second_address);

  reg [1:0]  arrival_valid;
  reg [15:0] arrival_address;
  reg [15:0] arrival_count;
  reg [31:0] early_dropped;

  always @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 2'd0;
      early_dropped <= 32'd0;
    end else begin
      arrival_valid <= {second_found & ~joined, first_found};
      early_dropped <= early_dropped_next;
    end
  end

  always @(posedge clk) begin
    arrival_address <= {second_address, first_address};
    for (t = 0; t < 4; t = t + 1) begin
      arrival_count[2*t +: 2] <= {1'b0, first_mask[t]} + {1'b0, joined & second_mask[t]};
      arrival_count[8+2*t +: 2] <= {1'b0, second_mask[t]};
    end
  end

  // pending-increment queue
  // a slot holds four 4-bit counts and stops taking merges once one reaches
  // 14, and the two arrivals are different words, so a slot merges at most
  // one of them
  reg [DEPTH-1:0]    queue_valid;
  reg [1:0]          queue_head;
  reg [2:0]          queue_used;
  reg [8*DEPTH-1:0]  queue_address;
  reg [16*DEPTH-1:0] queue_count;

  reg  read_valid;
  reg  merge_valid;
  wire issue = queue_valid[queue_head] & ~read_valid & ~merge_valid;

  reg [DEPTH-1:0]   slot_open;
  reg [2*DEPTH-1:0] arrival_slot;
  reg [1:0]         unmatched;
  reg               found;
  integer           j;

  always @* begin
    for (p = 0; p < DEPTH; p = p + 1)
      slot_open[p] = queue_valid[p]
                   & ~(issue & (queue_head == p[1:0]))
                   & (queue_count[16*p+1 +: 3] != 3'd7)
                   & (queue_count[16*p+5 +: 3] != 3'd7)
                   & (queue_count[16*p+9 +: 3] != 3'd7)
                   & (queue_count[16*p+13 +: 3] != 3'd7);
    for (j = 0; j < 2; j = j + 1) begin
      found = 1'b0;
      for (p = 0; p < DEPTH; p = p + 1) begin
        arrival_slot[j*DEPTH+p] = arrival_valid[j] & slot_open[p] & (arrival_address[8*j +: 8] == queue_address[8*p +: 8]) & ~found;
        found = found | arrival_slot[j*DEPTH+p];
      end
      unmatched[j] = arrival_valid[j] & ~found;
    end
  end

  // increments of one arrival
  function [3:0] arrival_total;
    input [7:0] counts;
    begin
      arrival_total = {2'd0, counts[1:0]} + {2'd0, counts[3:2]} + {2'd0, counts[5:4]} + {2'd0, counts[7:6]};
    end
  endfunction

  // new slots and drops
  wire [2:0] remaining = queue_used - {2'd0, issue};
  wire [2:0] second_place = remaining + {2'd0, unmatched[0]};
  wire [1:0] accepted = {unmatched[1] & (second_place < 3'd4), unmatched[0] & (remaining < 3'd4)};
  wire [1:0] first_target = queue_head + queue_used[1:0];
  wire [1:0] second_target = first_target + {1'b0, unmatched[0]};
  wire [3:0] queue_dropped_next = ({4{unmatched[0] & ~accepted[0]}} & arrival_total(arrival_count[7:0]))
                                + ({4{unmatched[1] & ~accepted[1]}} & arrival_total(arrival_count[15:8]));

  // queue update
  reg [DEPTH-1:0]    queue_valid_next;
  reg [8*DEPTH-1:0]  queue_address_next;
  reg [16*DEPTH-1:0] queue_count_next;
  reg [7:0]          added;
  reg                written_first;
  reg                written_second;

  always @* begin
    for (p = 0; p < DEPTH; p = p + 1) begin
      added = ({8{arrival_slot[p]}} & arrival_count[7:0]) | ({8{arrival_slot[DEPTH+p]}} & arrival_count[15:8]);
      written_first = accepted[0] & (first_target == p[1:0]);
      written_second = accepted[1] & (second_target == p[1:0]);
      queue_address_next[8*p +: 8] = queue_address[8*p +: 8];
      for (t = 0; t < 4; t = t + 1)
        queue_count_next[16*p+4*t +: 4] = queue_count[16*p+4*t +: 4] + {2'd0, added[2*t +: 2]};
      if (written_first) begin
        queue_address_next[8*p +: 8] = arrival_address[7:0];
        for (t = 0; t < 4; t = t + 1)
          queue_count_next[16*p+4*t +: 4] = {2'd0, arrival_count[2*t +: 2]};
      end
      if (written_second) begin
        queue_address_next[8*p +: 8] = arrival_address[15:8];
        for (t = 0; t < 4; t = t + 1)
          queue_count_next[16*p+4*t +: 4] = {2'd0, arrival_count[8+2*t +: 2]};
      end
      queue_valid_next[p] = written_first | written_second | (queue_valid[p] & ~(issue & (queue_head == p[1:0])));
    end
  end

  reg [3:0] queue_dropped;

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= {DEPTH{1'b0}};
      queue_head <= 2'd0;
      queue_used <= 3'd0;
      queue_dropped <= 4'd0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_head <= queue_head + {1'b0, issue};
      queue_used <= remaining + {2'd0, accepted[0]} + {2'd0, accepted[1]};
      queue_dropped <= queue_dropped_next;
    end
  end

  always @(posedge clk) begin
    queue_address <= queue_address_next;
    queue_count <= queue_count_next;
  end

  // dropped increments
  always @* begin
    tally_drop_count = {2'd0, queue_dropped};
    for (i = 0; i < 32; i = i + 1)
      tally_drop_count = tally_drop_count + {5'd0, early_dropped[i]};
  end

  // host decode
  wire host_here = host_req & (host_sel == 2'd1);
  wire host_read = host_here & ~host_write;
  wire host_store = host_here & host_write;

  // read stage
  // a read issues at most every second cycle and never three cycles after
  // another, so it never meets a write on the port, and the only write its
  // data can miss is the one of the update just before it
  reg        read_host;
  reg [7:0]  read_address;
  reg [15:0] read_count;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_host <= 1'b0;
    end else begin
      read_valid <= issue | host_read;
      read_host <= host_read;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      read_address <= queue_address[8*queue_head +: 8];
      read_count <= queue_count[16*queue_head +: 16];
    end else if (host_read) begin
      read_address <= host_addr;
    end
  end

  // data stage
  reg        data_valid;
  reg        data_host;
  reg [7:0]  data_address;
  reg [15:0] data_count;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_host <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_host <= read_host;
    end
  end

  always @(posedge clk) begin
    data_address <= read_address;
    data_count <= read_count;
  end

  // merge stage
  // the write register keeps the last word written until the next merge,
  // which is the update just before this one, so its address is compared a
  // stage early and the merge only selects
  reg        merge_host;
  reg        merge_forward;
  reg [7:0]  merge_address;
  reg [15:0] merge_count;
  reg [63:0] read_data;
  reg        write_known;
  reg [7:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_host <= 1'b0;
    end else begin
      merge_valid <= data_valid & ~data_host;
      merge_host <= data_valid & data_host;
    end
  end

  always @(posedge clk) begin
    merge_address <= data_address;
    merge_count <= data_count;
    merge_forward <= write_known & (write_address == data_address);
    if (data_valid)
      read_data <= ram_read_data;
  end

  // both candidates are merged in parallel and the forward select comes last
  wire [63:0] read_merged = tally_merge(read_data, merge_count);
  wire [63:0] forward_merged = tally_merge(write_data, merge_count);
  wire [63:0] new_word = merge_forward ? forward_merged : read_merged;

  // four saturating 16-bit tallies
  function [63:0] tally_merge;
    input [63:0] old_word;
    input [15:0] count;
    reg   [16:0] sum;
    integer      field;
    begin
      for (field = 0; field < 4; field = field + 1) begin
        sum = {1'b0, old_word[16*field +: 16]} + {13'd0, count[4*field +: 4]};
        tally_merge[16*field +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  endfunction

  // write stage
  reg write_valid;
  reg write_merge;
  reg write_host;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_merge <= 1'b0;
      write_host <= 1'b0;
      write_known <= 1'b0;
    end else begin
      write_valid <= merge_valid | clear_write | host_store;
      write_merge <= merge_valid;
      write_host <= host_store;
      write_known <= write_known | merge_valid | clear_write | host_store;
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      write_address <= merge_address;
      write_data <= new_word;
    end else if (clear_write) begin
      write_address <= clear_address;
      write_data <= 64'd0;
    end else if (host_store) begin
      write_address <= host_addr;
      write_data <= host_wdata;
    end
  end

  // memory port
  assign ram_enable = read_valid | write_valid;
  assign ram_write = write_valid;
  assign ram_address = write_valid ? write_address : read_address;
  assign ram_write_data = write_data;

  // host answer
  assign host_ack = merge_host | write_host;
  assign host_rdata = {64{merge_host}} & read_data;

  // idle counts updates only, so band clears and host accesses leave it set
  assign idle = ~(|arrival_valid) & ~(|queue_valid) & ~((read_valid & ~read_host) | (data_valid & ~data_host) | merge_valid | write_merge);

endmodule
