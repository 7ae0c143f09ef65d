module cfg_bridge (
  input  wire        hclk,
  input  wire        bridge_reset,
  input  wire        clk_reset_seen,
  input  wire        start,
  input  wire [16:0] address,
  input  wire        write,
  input  wire [31:0] wdata,
  output wire        ready,
  output wire        busy,
  output wire        done,
  output wire        error,
  output wire [31:0] rdata,
  input  wire        clk,
  input  wire        clk_reset,
  output reg         host_req,
  output reg         host_write,
  output reg  [16:0] host_address,
  output reg  [31:0] host_wdata,
  input  wire        host_ack,
  input  wire        host_error,
  input  wire [31:0] host_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] RETURN = 2'd2;

  localparam [1:0] WAITING = 2'd0;
  localparam [1:0] ACCESS = 2'd1;
  localparam [1:0] ANSWER = 2'd2;

  // hclk side
  reg [1:0]  hclk_state;
  reg        request;
  reg [16:0] request_address;
  reg        request_write;
  reg [31:0] request_wdata;
  reg        refused;
  reg        flushing;
  reg        drain;
  wire       acknowledge_seen;
  wire       armed_seen;
  wire       drained_seen;

  // clk side
  reg [1:0]  clk_state;
  reg        armed;
  reg        acknowledge;
  reg        drained;
  reg        answer_error;
  reg [31:0] answer_data;
  wire       request_seen;
  wire       drain_seen;

  bit_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  bit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  bit_sync u_armed_sync (
    .clk (hclk),
    .d   (armed),
    .q   (armed_seen)
  );

  bit_sync u_drain_sync (
    .clk (clk),
    .d   (drain),
    .q   (drain_seen)
  );

  bit_sync u_drained_sync (
    .clk (hclk),
    .d   (drained),
    .q   (drained_seen)
  );

  // with clk stopped the acknowledge can stay high, and accesses are then
  // refused from RETURN as well while the clk domain is seen in reset
  wire abandon = (hclk_state == REQUEST) & clk_reset_seen;
  wire answered = (hclk_state == REQUEST) & acknowledge_seen & ~clk_reset_seen;
  wire refusing = clk_reset_seen & ((hclk_state == IDLE) | (hclk_state == RETURN));

  assign ready = ~bridge_reset & ((hclk_state == IDLE) | refusing);
  assign busy = bridge_reset | (hclk_state != IDLE);
  assign done = refused | abandon | answered;
  assign error = refused | abandon | (answered & answer_error);
  assign rdata = answer_data;

  always @(posedge hclk)
    if (bridge_reset) begin
      hclk_state <= RETURN;
      request <= 1'b0;
      refused <= 1'b0;
    end else begin
      refused <= start & clk_reset_seen;
      case (hclk_state)
        IDLE: begin
          if (start & ~clk_reset_seen) begin
            hclk_state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (abandon | acknowledge_seen) begin
            hclk_state <= RETURN;
            request <= 1'b0;
          end
        end
        // a low acknowledge alone does not show the clk side idle: with clk
        // stopped it may still hold an access from before a reset. A clk
        // domain seen in reset drops its access, and is seen so until it
        // has left reset.
        RETURN: begin
          if (~acknowledge_seen & ~flushing & ~drained_seen & (armed_seen | clk_reset_seen))
            hclk_state <= IDLE;
        end
        default: begin
          hclk_state <= RETURN;
          request <= 1'b0;
        end
      endcase
    end

  // A request withdrawn by the bridge reset may still sit in the clk side's
  // synchronizer, where armed does not show it. The words stay as they are
  // and no request is raised until the clk side, asked after the
  // withdrawal, answers that it has seen the request low and holds no
  // access. flushing has no reset of its own: the bridge reset sets it.
  always @(posedge hclk)
    if (clk_reset_seen)
      flushing <= 1'b0;
    else if (bridge_reset & request)
      flushing <= 1'b1;
    else if (drained_seen)
      flushing <= 1'b0;

  always @(posedge hclk)
    if (bridge_reset)
      drain <= 1'b0;
    else
      drain <= flushing & ~drained_seen;

  // held while request is high
  always @(posedge hclk)
    if (start & ~clk_reset_seen) begin
      request_address <= address;
      request_write <= write;
      request_wdata <= wdata;
    end

  // the clk side takes a request only after it has seen request low. A
  // request left high across a reset then never runs, and the answer to a
  // request withdrawn meanwhile is dropped.
  wire accept = (clk_state == WAITING) & request_seen & armed;
  wire withdrawn = armed | ~request_seen;

  always @(posedge clk)
    if (clk_reset) begin
      clk_state <= WAITING;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      drained <= 1'b0;
      host_req <= 1'b0;
    end else begin
      host_req <= accept;
      drained <= drain_seen & (drained | ((clk_state == WAITING) & ~request_seen));
      if (accept)
        armed <= 1'b0;
      else if (~request_seen)
        armed <= 1'b1;
      case (clk_state)
        WAITING: begin
          if (accept)
            clk_state <= ACCESS;
        end
        ACCESS: begin
          if (host_ack & withdrawn) begin
            clk_state <= WAITING;
          end else if (host_ack) begin
            clk_state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (~request_seen) begin
            clk_state <= WAITING;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          clk_state <= WAITING;
          acknowledge <= 1'b0;
        end
      endcase
    end

  always @(posedge clk) begin
    if (accept) begin
      host_address <= request_address;
      host_write <= request_write;
      host_wdata <= request_wdata;
    end
    if (host_ack) begin
      answer_error <= host_error;
      answer_data <= host_rdata;
    end
  end

endmodule
