module ed_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:2] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_up,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR,
    LAST
  } state_t;

  state_t      state;
  logic        phase_valid;
  logic [1:0]  phase_taken;
  logic        phase_hold;
  logic        taken;
  logic        phase_write;
  logic        phase_bad;
  logic [15:2] phase_address;
  logic        response_error;

  // address phase
  // The address phase flops take no part in the synchronized reset, because a transfer may start in the first cycle
  // after hresetn rises while rst_n still holds the slave for two more cycles. A transfer taken in reset is kept for
  // two more edges of reset, which covers a release that comes one cycle late, and its data phase waits until the
  // slave runs. The reset drops any other transfer. Masters drive IDLE while hresetn is low, so phase_valid also
  // settles from an unknown start, which is why it is written as a sum of products.
  assign taken = hready && hsel && htrans[1];
  assign phase_hold = rst_n || phase_taken != 2'b00;

  always_ff @(posedge clk) begin
    phase_taken <= {phase_taken[0], taken};
    phase_valid <= taken || (phase_valid && !hready && phase_hold);
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_address <= haddr[15:2];
      phase_bad <= hsize != 3'd2 || haddr[1:0] != 2'b00;
    end
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      response_error <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (phase_valid) begin
            if (phase_bad || !bridge_up) begin
              state <= ERROR;
              response_error <= 1'b1;
            end else if (bridge_idle) begin
              state <= ACCESS;
            end
          end
        end
        ACCESS: begin
          if (bridge_done) begin
            state <= LAST;
            hrdata <= bridge_read_data;
          end else if (!bridge_up) begin
            state <= ERROR;
            response_error <= 1'b1;
          end
        end
        ERROR: begin
          state <= LAST;
        end
        LAST: begin
          state <= IDLE;
          response_error <= 1'b0;
        end
      endcase
    end
  end

  assign hreadyout = !phase_valid || state == LAST;
  assign hresp = response_error;

  // bridge request
  assign bridge_start = rst_n && state == IDLE && phase_valid && !phase_bad && bridge_up && bridge_idle;
  assign bridge_write = phase_write;
  assign bridge_address = phase_address;
  assign bridge_write_data = hwdata;

endmodule
