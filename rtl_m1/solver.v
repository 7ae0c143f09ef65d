module solver (
  input  wire        clk,
  input  wire        reset,
  input  wire        row_pass,
  input  wire        column_pass,
  input  wire        table_clear,
  input  wire [7:0]  spare_rows,
  input  wire [7:0]  spare_cols,
  input  wire [7:0]  band,
  output reg         busy,
  output wire [15:0] status,
  output wire [15:0] not_placed,
  output wire [8:0]  next_free,
  output wire [63:0] used_rows,
  output wire [63:0] used_columns,
  output reg         done_event,
  output reg         error_event,
  // kind of the last command, held past its done event
  output wire        pass_column,
  output wire        pass_clear,
  output reg         slice_req,
  output reg  [1:0]  slice_select,
  output reg         slice_write,
  output reg  [13:0] slice_address,
  output reg  [31:0] slice_wdata,
  input  wire        slice_ack,
  input  wire        slice_error,
  input  wire [31:0] slice_rdata,
  output reg         table_enable,
  output reg         table_write,
  output reg  [7:0]  table_address,
  output reg  [31:0] table_wdata,
  input  wire        table_valid,
  input  wire [31:0] table_rdata
);

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] HOLD = 4'd1;
  localparam [3:0] HOLD_WAIT = 4'd2;
  localparam [3:0] READ = 4'd3;
  localparam [3:0] READ_WAIT = 4'd4;
  localparam [3:0] CHECK = 4'd5;
  localparam [3:0] PROBE = 4'd6;
  localparam [3:0] PROBE_WAIT = 4'd7;
  localparam [3:0] RELEASE = 4'd8;
  localparam [3:0] RELEASE_WAIT = 4'd9;
  localparam [3:0] CLEAR = 4'd10;
  localparam [3:0] FINISH = 4'd11;

  localparam [13:0] HOLD_WORD = 14'h0003;

  reg [3:0]  state;
  reg        column_mode;
  reg        clearing;
  reg [1:0]  slice;
  reg [7:0]  word;
  reg        half;
  reg        tally;
  reg [1:0]  found;
  reg [3:0]  holding;
  reg [8:0]  free_entry;
  reg [12:0] lost;
  reg [7:0]  row_count [0:3];
  reg [10:0] column_count [0:3];
  reg        finished;
  reg        slice_failed;
  reg [1:0]  failed_slice;
  reg        uncleared;
  reg [3:0]  row_over;
  reg [3:0]  column_over;

  wire table_full = free_entry[8];

  assign status = {column_over, row_over, 1'b0, uncleared, failed_slice, slice_failed, table_full, finished, busy};
  assign not_placed = {3'd0, lost};
  assign pass_column = column_mode;
  assign pass_clear = clearing;
  assign next_free = free_entry;

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_used
      assign used_rows[16 * index +: 16] = {8'd0, row_count[index]};
      assign used_columns[16 * index +: 16] = {5'd0, column_count[index]};
    end
  endgenerate

  // repair finding
  wire row_found = (slice_rdata[15:0] > {8'd0, spare_cols});
  wire low_tally_found = (slice_rdata[15:0] > {8'd0, spare_rows});
  wire high_tally_found = (slice_rdata[31:16] > {8'd0, spare_rows});
  wire [1:0] found_now = column_mode ? {high_tally_found, low_tally_found} : {1'b0, row_found};

  // the words of a slice: 128 row words, or 256 tally words of two halves
  wire last_word = column_mode ? ((word == 8'd255) & half) : (word == 8'd127);
  wire [13:0] read_word = column_mode ? {5'b00100, word, half} : {6'b001010, word[6:0], 1'b0};
  wire [9:0] repair_value = column_mode ? {word, half, tally} : {3'd0, word[6:0]};
  wire [31:0] entry = {1'b1, column_mode, slice, 4'd0, band, 6'd0, repair_value};

  integer slice_index;

  always @(posedge clk)
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      column_mode <= 1'b0;
      clearing <= 1'b0;
      slice <= 2'd0;
      word <= 8'd0;
      half <= 1'b0;
      tally <= 1'b0;
      found <= 2'd0;
      holding <= 4'd0;
      free_entry <= 9'd0;
      lost <= 13'd0;
      for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
        row_count[slice_index] <= 8'd0;
        column_count[slice_index] <= 11'd0;
      end
      finished <= 1'b0;
      slice_failed <= 1'b0;
      failed_slice <= 2'd0;
      uncleared <= 1'b1;
      row_over <= 4'd0;
      column_over <= 4'd0;
      done_event <= 1'b0;
      error_event <= 1'b0;
      slice_req <= 1'b0;
      table_enable <= 1'b0;
    end else begin
      done_event <= 1'b0;
      error_event <= 1'b0;
      slice_req <= 1'b0;
      table_enable <= 1'b0;
      case (state)

        IDLE: begin
          if (row_pass | column_pass) begin
            state <= HOLD;
            busy <= 1'b1;
            column_mode <= column_pass;
            clearing <= 1'b0;
            slice <= 2'd0;
            finished <= 1'b0;
            slice_failed <= 1'b0;
            failed_slice <= 2'd0;
            lost <= 13'd0;
            for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
              if (row_pass)
                row_count[slice_index] <= 8'd0;
              else
                column_count[slice_index] <= 11'd0;
            end
          end else if (table_clear) begin
            state <= CLEAR;
            busy <= 1'b1;
            clearing <= 1'b1;
            word <= 8'd0;
            finished <= 1'b0;
          end
        end

        // hold every slice, lowest first
        HOLD: begin
          state <= HOLD_WAIT;
          slice_req <= 1'b1;
          slice_select <= slice;
          slice_write <= 1'b1;
          slice_address <= HOLD_WORD;
          slice_wdata <= 32'd1;
        end

        HOLD_WAIT: begin
          if (slice_ack & slice_error) begin
            state <= RELEASE;
            slice_failed <= 1'b1;
            failed_slice <= slice;
            error_event <= 1'b1;
            slice <= 2'd0;
          end else if (slice_ack) begin
            holding[slice] <= 1'b1;
            slice <= slice + 2'd1;
            if (slice == 2'd3) begin
              state <= READ;
              word <= 8'd0;
              half <= 1'b0;
            end else begin
              state <= HOLD;
            end
          end
        end

        // memory words
        READ: begin
          state <= READ_WAIT;
          slice_req <= 1'b1;
          slice_select <= slice;
          slice_write <= 1'b0;
          slice_address <= read_word;
        end

        READ_WAIT: begin
          if (slice_ack & slice_error) begin
            state <= RELEASE;
            slice_failed <= 1'b1;
            failed_slice <= slice;
            error_event <= 1'b1;
            slice <= 2'd0;
          end else if (slice_ack) begin
            state <= CHECK;
            found <= found_now;
          end
        end

        // repairs of the word in order, then the next word
        CHECK: begin
          if (found[0] | found[1]) begin
            state <= PROBE;
            tally <= ~found[0];
            if (found[0])
              found[0] <= 1'b0;
            else
              found[1] <= 1'b0;
            for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
              if (column_mode & (slice == slice_index[1:0]))
                column_count[slice_index] <= column_count[slice_index] + 11'd1;
              if (~column_mode & (slice == slice_index[1:0]))
                row_count[slice_index] <= row_count[slice_index] + 8'd1;
            end
          end else begin
            state <= READ;
            {word, half} <= column_mode ? {word, half} + 9'd1 : {word + 8'd1, 1'b0};
            if (last_word) begin
              word <= 8'd0;
              half <= 1'b0;
              slice <= slice + 2'd1;
              if (slice == 2'd3)
                state <= RELEASE;
            end
          end
        end

        // entries found in use are kept and skipped
        PROBE: begin
          if (table_full) begin
            state <= CHECK;
            lost <= lost + 13'd1;
          end else begin
            state <= PROBE_WAIT;
            table_enable <= 1'b1;
            table_write <= 1'b0;
            table_address <= free_entry[7:0];
          end
        end

        PROBE_WAIT: begin
          if (table_valid & (table_rdata != 32'd0)) begin
            state <= PROBE;
            free_entry <= free_entry + 9'd1;
          end else if (table_valid) begin
            state <= CHECK;
            free_entry <= free_entry + 9'd1;
            table_enable <= 1'b1;
            table_write <= 1'b1;
            table_address <= free_entry[7:0];
            table_wdata <= entry;
          end
        end

        // release the holds that were set
        RELEASE: begin
          if (holding[slice]) begin
            state <= RELEASE_WAIT;
            slice_req <= 1'b1;
            slice_select <= slice;
            slice_write <= 1'b1;
            slice_address <= HOLD_WORD;
            slice_wdata <= 32'd0;
          end else begin
            slice <= slice + 2'd1;
            if (slice == 2'd3)
              state <= FINISH;
          end
        end

        RELEASE_WAIT: begin
          if (slice_ack) begin
            state <= RELEASE;
            holding[slice] <= 1'b0;
          end
        end

        CLEAR: begin
          table_enable <= 1'b1;
          table_write <= 1'b1;
          table_address <= word;
          table_wdata <= 32'd0;
          word <= word + 8'd1;
          if (word == 8'd255) begin
            state <= FINISH;
            free_entry <= 9'd0;
            uncleared <= 1'b0;
          end
        end

        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          finished <= 1'b1;
          done_event <= 1'b1;
          error_event <= ~clearing & table_full;
          for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
            if (~clearing & ~column_mode)
              row_over[slice_index] <= (row_count[slice_index] > spare_rows);
            if (~clearing & column_mode)
              column_over[slice_index] <= (column_count[slice_index] > {3'd0, spare_cols});
          end
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end

      endcase
    end

endmodule
