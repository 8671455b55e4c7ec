module ibuf_ahb (
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        core_in_reset,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t state;
  logic [11:0] phase_addr;
  logic phase_write;
  logic acknowledge_sync;
  logic transfer;
  logic illegal;
  logic launch;

  // acknowledge into hclk
  // no reset here, so that an acknowledge still high from before an hresetn keeps holding off the next request
  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // address phase
  assign transfer = hsel & htrans[1] & hready;
  assign illegal = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // a new request only once the last handshake has closed
  assign launch = (state == PENDING) & ~core_in_reset & ~acknowledge_sync;

  // slave state and response
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
      phase_addr <= '0;
      phase_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer & (illegal | core_in_reset)) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            state <= PENDING;
            hreadyout <= 1'b0;
            phase_addr <= haddr;
            phase_write <= hwrite;
          end
        end

        PENDING: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            request <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      hrdata <= '0;
    end else if ((state == WAIT_ACK) & ~core_in_reset & acknowledge_sync & ~phase_write) begin
      hrdata <= response_rdata;
    end
  end

  // crossing to core_clk
  // These flops have no reset and load at every launch, even in the edge at which hresetn arrives. The reset
  // is asynchronous and reaches request and these flops at different times, so a load that waited for it could
  // raise request over the previous access's address and data.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_addr <= phase_addr;
      request_write <= phase_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch & phase_write) begin
      request_wdata <= hwdata;
    end
  end

endmodule
