module ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [31:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp,
  input  wire        clk_reset_seen,
  input  wire        bridge_ready,
  input  wire        bridge_busy,
  output wire        bridge_start,
  output reg  [16:0] bridge_address,
  output reg         bridge_write,
  output wire [31:0] bridge_wdata,
  input  wire        bridge_done,
  input  wire        bridge_error,
  input  wire [31:0] bridge_rdata
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ERROR_FIRST = 3'd1;
  localparam [2:0] ERROR_SECOND = 3'd2;
  localparam [2:0] LAUNCH = 3'd3;
  localparam [2:0] WAIT = 3'd4;
  localparam [2:0] HOLD = 3'd5;

  reg [2:0]  state;
  reg        data_first;
  reg [31:0] wdata_held;
  reg        busy_seen;
  reg        settled;
  reg        held_refused;
  reg        held_crossing;
  reg        held_id;

  // address phase decode
  wire open_for_address = (state == IDLE) | (state == ERROR_SECOND);
  wire transfer = open_for_address & hsel & hready & htrans[1];
  wire unused_sequential = htrans[0];
  wire word_size = (hsize == 3'b010);
  wire aligned = (haddr[1:0] == 2'b00);
  wire low_space = (haddr[31:19] == 13'd0);
  wire local_block = low_space & (haddr[18:8] == 11'h000);
  wire register_block = low_space & (haddr[18:8] == 11'h001);
  wire table_block = low_space & (haddr[18:10] == 9'h004);
  wire slice_block = low_space & (haddr[18:16] != 3'd0) & (haddr[18:16] <= 3'd4);
  wire id_read = local_block & (haddr[7:2] == 6'd0) & ~hwrite;
  wire status_read = local_block & (haddr[7:2] == 6'd1) & ~hwrite;
  wire local_read = id_read | status_read;
  wire crossing = register_block | table_block | slice_block;
  wire refused = ~word_size | ~aligned | ~(local_read | crossing);
  wire [31:0] local_data = id_read ? 32'hC5A0_0001 : {30'd0, bridge_busy, clk_reset_seen};
  wire [31:0] held_data = held_id ? 32'hC5A0_0001 : {30'd0, bridge_busy, clk_reset_seen};

  // after hresetn every transfer waits until the bridge is out of reset and
  // idle, because a stale answer could answer it. The bridge reset comes two
  // edges after this one, so the bridge must first be seen busy.
  wire open_bridge = settled | (busy_seen & ~bridge_busy);

  // hresetn may fall in a data phase, when the master no longer drives the
  // write data, so no transfer is passed on at an edge that sees it low
  assign bridge_start = (state == LAUNCH) & bridge_ready & hresetn;
  assign bridge_wdata = data_first ? hwdata : wdata_held;

  // response
  always @(posedge hclk)
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      data_first <= 1'b0;
      busy_seen <= 1'b0;
      settled <= 1'b0;
    end else begin
      data_first <= 1'b0;
      if (bridge_busy)
        busy_seen <= 1'b1;
      if (open_bridge)
        settled <= 1'b1;
      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer & ~open_bridge) begin
            state <= HOLD;
            hreadyout <= 1'b0;
            data_first <= 1'b1;
          end else if (transfer & refused) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer & crossing) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            data_first <= 1'b1;
          end
        end
        HOLD: begin
          if (open_bridge & held_refused) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (open_bridge & held_crossing) begin
            state <= LAUNCH;
          end else if (open_bridge) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        LAUNCH: begin
          if (bridge_ready)
            state <= WAIT;
        end
        WAIT: begin
          if (bridge_done & bridge_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (bridge_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end

  // request and read data
  always @(posedge hclk) begin
    if (transfer) begin
      bridge_address <= haddr[18:2];
      bridge_write <= hwrite;
      held_refused <= refused;
      held_crossing <= crossing;
      held_id <= id_read;
    end
    if (data_first)
      wdata_held <= hwdata;
    if (transfer & open_bridge & ~refused & local_read)
      hrdata <= local_data;
    else if ((state == HOLD) & open_bridge & ~held_refused & ~held_crossing)
      hrdata <= held_data;
    else if ((state == WAIT) & bridge_done & ~bridge_error & ~bridge_write)
      hrdata <= bridge_rdata;
  end

endmodule
