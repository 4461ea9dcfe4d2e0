// Register ring node: passes frames on, takes requests with HOPS 0 and inserts their responses.
module nto_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // RING
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // ACCESS
  output logic        access_valid,        // a taken request waits for its response
  output logic [11:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata       // held by the core until the next access
);

  // HEADER FIELDS
  localparam int HOPS_MSB      = 7;
  localparam int WRITE_BIT     = 8;
  localparam int RESPONSE_BIT  = 9;
  localparam int ERROR_BIT     = 10;
  localparam int ADDR_LSB      = 12;
  localparam int ADDR_MSB      = 23;
  localparam int TAG_LSB       = 24;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    ACCESS,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t state;

  // FRAME PHASE
  // A header with valid high is always followed by its data word in the next cycle.
  logic data_phase;
  logic data_pass;                         // the data word follows a passed header
  logic header_word;
  logic data_word;
  logic request_here;

  assign header_word  = ring_in_valid & ~data_phase;
  assign data_word    = ring_in_valid & data_phase;
  assign request_here = header_word & ~ring_in_data[RESPONSE_BIT] & (ring_in_data[HOPS_MSB:0] == 8'd0);

  // DISPOSITION
  // While the response header is on the ring, the word arriving is dropped with its frame,
  // because its slot on ring_out is taken by the response data.
  logic take_header;
  logic take_data;
  logic pass_header;
  logic pass_data;
  logic start_response;

  assign take_header    = request_here & (state == IDLE);
  assign take_data      = data_word & (state == TAKE_DATA);
  assign pass_header    = header_word & ~request_here & (state != SEND_DATA);
  assign pass_data      = data_word & data_pass;
  assign start_response = (state == SEND_HEADER) & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_phase <= 1'b0;
      data_pass  <= 1'b0;
    end else begin
      data_phase <= header_word;
      data_pass  <= pass_header;
    end
  end

  // REQUEST FIELDS
  logic        header_gated_clk;
  logic        data_gated_clk;
  logic [7:0]  request_tag;
  logic        error_flag;

  nto_clock_gate u_gate_header (
    .clk         (ring_clk),
    .enable      (take_header),
    .reset       (ring_rst),
    .test_enable (scan_en),
    .gated_clk   (header_gated_clk)
  );

  nto_clock_gate u_gate_data (
    .clk         (ring_clk),
    .enable      (take_data),
    .reset       (ring_rst),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge header_gated_clk) begin
    request_tag  <= ring_in_data[31:TAG_LSB];
    access_addr  <= ring_in_data[ADDR_MSB:ADDR_LSB];
    access_write <= ring_in_data[WRITE_BIT];
  end

  always_ff @(posedge data_gated_clk) begin
    access_wdata <= ring_in_data;
  end

  assign access_valid = (state == ACCESS);

  // STATE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state      <= IDLE;
      error_flag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (take_data) begin
            state <= ACCESS;
          end else begin
            state <= IDLE;
          end
        end
        ACCESS: begin
          if (response_valid) begin
            state      <= SEND_HEADER;
            error_flag <= response_error;
          end
        end
        SEND_HEADER: begin
          if (start_response) begin
            state <= SEND_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  logic        out_next_valid;
  logic        out_gated_clk;
  logic [31:0] response_header;
  logic [31:0] passed_header;

  assign out_next_valid = start_response | (state == SEND_DATA) | pass_header | pass_data;

  always_comb begin
    response_header                    = '0;
    response_header[31:TAG_LSB]        = request_tag;
    response_header[ADDR_MSB:ADDR_LSB] = access_addr;
    response_header[ERROR_BIT]         = error_flag;
    response_header[RESPONSE_BIT]      = 1'b1;
    response_header[WRITE_BIT]         = access_write;
  end

  always_comb begin
    passed_header = ring_in_data;
    if (!ring_in_data[RESPONSE_BIT]) begin
      passed_header[HOPS_MSB:0] = ring_in_data[HOPS_MSB:0] - 8'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_next_valid;
    end
  end

  nto_clock_gate u_gate_out (
    .clk         (ring_clk),
    .enable      (out_next_valid),
    .reset       (ring_rst),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (ring_rst) begin
      ring_out_data <= 32'd0;
    end else if (start_response) begin
      ring_out_data <= response_header;
    end else if (state == SEND_DATA) begin
      ring_out_data <= error_flag ? 32'd0 : response_rdata;
    end else if (pass_header) begin
      ring_out_data <= passed_header;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
