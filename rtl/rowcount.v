module rowcount (
  input  wire        clk,
  input  wire        reset,
  input  wire [15:0] event_count,
  input  wire [11:0] event_first,
  input  wire [39:0] event_word,
  input  wire [15:0] event_column,
  input  wire        clear_write,
  input  wire [6:0]  clear_address,
  input  wire        host_req,
  input  wire        host_write,
  input  wire [1:0]  host_sel,
  input  wire [6:0]  host_addr,
  input  wire [63:0] host_wdata,
  output wire        host_ack,
  output wire [63:0] host_rdata,
  output wire        ram_enable,
  output wire        ram_write,
  output wire [6:0]  ram_address,
  output wire [63:0] ram_write_data,
  input  wire [63:0] ram_read_data,
  output reg  [5:0]  row_drop_count,
  output wire        idle
);

  localparam DEPTH = 4;
  localparam INPUTS = 4;

  integer i;
  integer p;

  // row updates
  // one per bank event, with its event count and lowest group
  reg [INPUTS-1:0]    input_valid;
  reg [7*INPUTS-1:0]  input_address;
  reg [10*INPUTS-1:0] input_group;

  always @* begin
    for (i = 0; i < INPUTS; i = i + 1) begin
      input_valid[i] = |event_count[4*i +: 4];
      input_address[7*i +: 7] = event_word[10*i+3 +: 7];
      input_group[10*i +: 10] = {event_column[4*i +: 4], event_word[10*i +: 3], event_first[3*i +: 3]};
    end
  end

  // arrivals
  // at most two row updates a cycle go on to the queue, as many as bursts
  // can bring, and two updates of one row are joined into one
  reg [INPUTS-1:0] first_select;
  reg [INPUTS-1:0] second_select;
  reg              first_found;
  reg              second_found;
  reg [6:0]        first_address;
  reg [6:0]        second_address;
  reg [3:0]        first_count;
  reg [3:0]        second_count;
  reg [9:0]        first_group;
  reg [9:0]        second_group;
  reg [15:0]       early_dropped_next;

  always @* begin
    first_found = 1'b0;
    second_found = 1'b0;
    for (i = 0; i < INPUTS; i = i + 1) begin
      first_select[i] = input_valid[i] & ~first_found;
      second_select[i] = input_valid[i] & first_found & ~second_found;
      second_found = second_found | (input_valid[i] & first_found);
      first_found = first_found | input_valid[i];
    end
    first_address = 7'd0;
    second_address = 7'd0;
    first_count = 4'd0;
    second_count = 4'd0;
    first_group = 10'd0;
    second_group = 10'd0;
    for (i = 0; i < INPUTS; i = i + 1) begin
      first_address = first_address | ({7{first_select[i]}} & input_address[7*i +: 7]);
      second_address = second_address | ({7{second_select[i]}} & input_address[7*i +: 7]);
      first_count = first_count | ({4{first_select[i]}} & event_count[4*i +: 4]);
      second_count = second_count | ({4{second_select[i]}} & event_count[4*i +: 4]);
      first_group = first_group | ({10{first_select[i]}} & input_group[10*i +: 10]);
      second_group = second_group | ({10{second_select[i]}} & input_group[10*i +: 10]);
      early_dropped_next[4*i +: 4] = {4{~first_select[i] & ~second_select[i]}} & event_count[4*i +: 4];
    end
  end

  wire joined = second_found & (first_address == second_address);
  wire second_lower = second_group < first_group;

  reg [1:0]  arrival_valid;
  reg [13:0] arrival_address;
  reg [9:0]  arrival_count;
  reg [19:0] arrival_group;
  reg [15:0] early_dropped;

  always @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 2'd0;
      early_dropped <= 16'd0;
    end else begin
      arrival_valid <= {second_found & ~joined, first_found};
      early_dropped <= early_dropped_next;
    end
  end

  always @(posedge clk) begin
    arrival_address <= {second_address, first_address};
    arrival_count[4:0] <= {1'b0, first_count} + {1'b0, {4{joined}} & second_count};
    arrival_count[9:5] <= {1'b0, second_count};
    arrival_group[9:0] <= (joined & second_lower) ? second_group : first_group;
    arrival_group[19:10] <= second_group;
  end

  // pending-update queue
  // a slot stops taking merges at a count of 48, so one more arrival always
  // fits, and the two arrivals are different rows, so a slot merges at most
  // one of them
  reg [DEPTH-1:0]    queue_valid;
  reg [1:0]          queue_head;
  reg [2:0]          queue_used;
  reg [7*DEPTH-1:0]  queue_address;
  reg [6*DEPTH-1:0]  queue_count;
  reg [10*DEPTH-1:0] queue_group;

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
                   & (queue_count[6*p+4 +: 2] != 2'd3);
    for (j = 0; j < 2; j = j + 1) begin
      found = 1'b0;
      for (p = 0; p < DEPTH; p = p + 1) begin
        arrival_slot[j*DEPTH+p] = arrival_valid[j] & slot_open[p] & (arrival_address[7*j +: 7] == queue_address[7*p +: 7]) & ~found;
        found = found | arrival_slot[j*DEPTH+p];
      end
      unmatched[j] = arrival_valid[j] & ~found;
    end
  end

  // new slots and drops
  wire [2:0] remaining = queue_used - {2'd0, issue};
  wire [2:0] second_place = remaining + {2'd0, unmatched[0]};
  wire [1:0] accepted = {unmatched[1] & (second_place < 3'd4), unmatched[0] & (remaining < 3'd4)};
  wire [1:0] first_target = queue_head + queue_used[1:0];
  wire [1:0] second_target = first_target + {1'b0, unmatched[0]};
  wire [5:0] queue_dropped_next = ({6{unmatched[0] & ~accepted[0]}} & {1'b0, arrival_count[4:0]})
                                + ({6{unmatched[1] & ~accepted[1]}} & {1'b0, arrival_count[9:5]});

  // queue update
  reg [DEPTH-1:0]    queue_valid_next;
  reg [7*DEPTH-1:0]  queue_address_next;
  reg [6*DEPTH-1:0]  queue_count_next;
  reg [10*DEPTH-1:0] queue_group_next;
  reg [4:0]          added_count;
  reg [9:0]          added_group;
  reg                claimed;
  reg                written_first;
  reg                written_second;

  always @* begin
    for (p = 0; p < DEPTH; p = p + 1) begin
      added_count = ({5{arrival_slot[p]}} & arrival_count[4:0]) | ({5{arrival_slot[DEPTH+p]}} & arrival_count[9:5]);
      added_group = ({10{arrival_slot[p]}} & arrival_group[9:0]) | ({10{arrival_slot[DEPTH+p]}} & arrival_group[19:10]);
      claimed = arrival_slot[p] | arrival_slot[DEPTH+p];
      written_first = accepted[0] & (first_target == p[1:0]);
      written_second = accepted[1] & (second_target == p[1:0]);
      queue_address_next[7*p +: 7] = queue_address[7*p +: 7];
      queue_count_next[6*p +: 6] = queue_count[6*p +: 6] + {1'b0, added_count};
      if (claimed & (added_group < queue_group[10*p +: 10]))
        queue_group_next[10*p +: 10] = added_group;
      else
        queue_group_next[10*p +: 10] = queue_group[10*p +: 10];
      if (written_first) begin
        queue_address_next[7*p +: 7] = arrival_address[6:0];
        queue_count_next[6*p +: 6] = {1'b0, arrival_count[4:0]};
        queue_group_next[10*p +: 10] = arrival_group[9:0];
      end
      if (written_second) begin
        queue_address_next[7*p +: 7] = arrival_address[13:7];
        queue_count_next[6*p +: 6] = {1'b0, arrival_count[9:5]};
        queue_group_next[10*p +: 10] = arrival_group[19:10];
      end
      queue_valid_next[p] = written_first | written_second | (queue_valid[p] & ~(issue & (queue_head == p[1:0])));
    end
  end

  reg [5:0] queue_dropped;

  always @(posedge clk) begin
    if (reset) begin
      queue_valid <= {DEPTH{1'b0}};
      queue_head <= 2'd0;
      queue_used <= 3'd0;
      queue_dropped <= 6'd0;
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
    queue_group <= queue_group_next;
  end

  // dropped increments
  always @* begin
    row_drop_count = queue_dropped;
    for (i = 0; i < INPUTS; i = i + 1)
      row_drop_count = row_drop_count + {2'd0, early_dropped[4*i +: 4]};
  end

  // host decode
  wire host_here = host_req & (host_sel == 2'd2);
  wire host_read = host_here & ~host_write;
  wire host_store = host_here & host_write;

  // read stage
  // a read issues at most every second cycle and never three cycles after
  // another, so it never meets a write on the port, and the only write its
  // data can miss is the one of the update just before it
  reg       read_host;
  reg [6:0] read_address;
  reg [5:0] read_count;
  reg [9:0] read_group;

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
      read_address <= queue_address[7*queue_head +: 7];
      read_count <= queue_count[6*queue_head +: 6];
      read_group <= queue_group[10*queue_head +: 10];
    end else if (host_read) begin
      read_address <= host_addr;
    end
  end

  // data stage
  reg       data_valid;
  reg       data_host;
  reg [6:0] data_address;
  reg [5:0] data_count;
  reg [9:0] data_group;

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
    data_group <= read_group;
  end

  // merge stage
  // the write register keeps the last word written until the next merge,
  // which is the update just before this one, so its address is compared a
  // stage early and the merge only selects
  reg        merge_host;
  reg        merge_forward;
  reg [6:0]  merge_address;
  reg [5:0]  merge_count;
  reg [9:0]  merge_group;
  reg [63:0] read_data;
  reg        write_known;
  reg [6:0]  write_address;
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
    merge_group <= data_group;
    merge_forward <= write_known & (write_address == data_address);
    if (data_valid)
      read_data <= ram_read_data;
  end

  // both candidates are merged in parallel and the forward select comes last
  wire [25:0] read_merged;
  wire [25:0] forward_merged;

  assign read_merged = row_merge(read_data[25:0], merge_count, merge_group);
  assign forward_merged = row_merge(write_data[25:0], merge_count, merge_group);

  wire [25:0] new_word = merge_forward ? forward_merged : read_merged;

  // saturating count, and the lowest group unless the row had no count yet
  function [25:0] row_merge;
    input [25:0] old_word;
    input [5:0]  count;
    input [9:0]  group;
    reg   [16:0] sum;
    reg          take_group;
    begin
      sum = {1'b0, old_word[15:0]} + {11'd0, count};
      take_group = (old_word[15:0] == 16'd0) | (group < old_word[25:16]);
      row_merge[15:0] = sum[16] ? 16'hFFFF : sum[15:0];
      row_merge[25:16] = take_group ? group : old_word[25:16];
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
      write_data <= {38'd0, new_word};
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
