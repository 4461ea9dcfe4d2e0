// Smoke test of the PRP list responder.
module tb_prp_resp;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_ready = 1'b0;
  logic [63:27] slot_base;
  logic [63:18] prp_list_base;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         nq_prp_req_valid;
  logic         nq_prp_req_ready;
  logic [63:0]  nq_prp_req_addr;
  logic         nq_prp_rsp_valid;
  logic         nq_prp_rsp_ready;
  logic [255:0] nq_prp_rsp_data;
  logic         nq_prp_rsp_error;
  logic         ev_prp_error;

  nto_prp_resp u_prp_resp (
    .clk              (clk),
    .rst              (rst),
    .core_ready       (core_ready),
    .slot_base        (slot_base),
    .prp_list_base    (prp_list_base),
    .nq_prp_req_valid (nq_prp_req_valid),
    .nq_prp_req_ready (nq_prp_req_ready),
    .nq_prp_req_addr  (nq_prp_req_addr),
    .nq_prp_rsp_valid (nq_prp_rsp_valid),
    .nq_prp_rsp_ready (nq_prp_rsp_ready),
    .nq_prp_rsp_data  (nq_prp_rsp_data),
    .nq_prp_rsp_error (nq_prp_rsp_error),
    .ev_prp_error     (ev_prp_error)
  );

  int request_percent = 0;
  int ready_percent = 100;
  int errors = 0;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // REFERENCE
  // Entry k of the list of LID n is PRP1 of n plus (k + 1) pages, for k up to 30, and entry 31 is zero.
  typedef logic [256:0] response_t;      // error flag and data

  function automatic response_t reference(logic [63:0] addr);
    logic [63:0]  list_offset;
    logic [63:0]  prp1;
    logic [255:0] data;
    int           lid;
    int           first;
    list_offset = addr - {prp_list_base, 18'd0};
    if (addr[63:18] != prp_list_base || addr[4:0] != 0) begin
      return {1'b1, 256'd0};
    end
    lid = int'(list_offset[17:8]);
    first = int'(list_offset[7:0]) / 8;
    prp1 = {slot_base, 27'd0} + 64'(lid) * 64'h20000;
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = (first + j < 31) ? prp1 + 64'(first + j + 1) * 64'h1000 : 64'd0;
    end
    return {1'b0, data};
  endfunction

  // ENGINE REQUESTS
  response_t expect_queue [$];
  int        requests = 0;
  int        bad_requests = 0;

  always @(posedge clk) begin
    if (rst) begin
      nq_prp_req_valid <= 1'b0;
    end else begin
      if (nq_prp_req_valid & nq_prp_req_ready) begin
        expect_queue.push_back(reference(nq_prp_req_addr));
        requests++;
        if (reference(nq_prp_req_addr) >> 256) begin
          bad_requests++;
        end
      end
      if (~nq_prp_req_valid | nq_prp_req_ready) begin
        logic [63:0] addr;
        case ($urandom_range(9))
          0:       addr = {$urandom, $urandom};
          1:       addr = {prp_list_base, 13'($urandom), 5'($urandom_range(31))};
          2:       addr = {prp_list_base ^ 46'(1 << $urandom_range(45)), 13'($urandom), 5'd0};
          default: addr = {prp_list_base, 13'($urandom), 5'd0};
        endcase
        nq_prp_req_valid <= chance(request_percent);
        nq_prp_req_addr  <= addr;
      end
    end
  end

  // ENGINE RESPONSES
  int        responses = 0;
  int        counted = 0;
  logic      waiting;
  response_t waiting_response;

  always @(posedge clk) begin
    if (rst) begin
      nq_prp_rsp_ready <= 1'b0;
      waiting          <= 1'b0;
    end else begin
      if (waiting && !(nq_prp_rsp_valid && {nq_prp_rsp_error, nq_prp_rsp_data} == waiting_response)) begin
        $error("response withdrawn or changed at cycle %0d", cycle);
        errors++;
      end
      waiting          <= nq_prp_rsp_valid & ~nq_prp_rsp_ready;
      waiting_response <= {nq_prp_rsp_error, nq_prp_rsp_data};
      if (nq_prp_rsp_valid & nq_prp_rsp_ready) begin
        responses++;
        if (expect_queue.size() == 0 || {nq_prp_rsp_error, nq_prp_rsp_data} !== expect_queue[0]) begin
          $error("wrong response at cycle %0d: error %b, %h", cycle, nq_prp_rsp_error, nq_prp_rsp_data);
          errors++;
        end else begin
          void'(expect_queue.pop_front());
        end
      end
      nq_prp_rsp_ready <= chance(ready_percent);
    end
    if (ev_prp_error) begin
      counted++;
    end
    if (!rst && $isunknown({nq_prp_req_ready, nq_prp_rsp_valid, nq_prp_rsp_error, ev_prp_error})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    int start;

    slot_base = {$urandom, 5'($urandom)};
    prp_list_base = {$urandom, 14'($urandom)};
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (nq_prp_req_ready) begin
      $error("request ready before the core is ready");
      errors++;
    end
    repeat (3) @(posedge clk);
    core_ready <= 1'b1;
    repeat (2) @(posedge clk);

    // Full rate with the engine always ready.
    request_percent = 100;
    start = requests;
    repeat (500) @(posedge clk);
    $display("PRP requests taken: %0d in 500 cycles", requests - start);
    if (requests - start < 495) begin
      $error("responder below one request per cycle");
      errors++;
    end

    // Random stalls on both sides.
    request_percent = 60;
    ready_percent = 50;
    repeat (20000) @(posedge clk);
    request_percent = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);

    // RESULTS
    if (expect_queue.size() != 0) begin
      $error("%0d responses missing", expect_queue.size());
      errors++;
    end
    if (counted != bad_requests) begin
      $error("PRP error events: %0d counted, %0d expected", counted, bad_requests);
      errors++;
    end
    $display("PRP requests %0d, outside the window %0d", requests, bad_requests);
    if (errors != 0) begin
      $fatal(1, "tb_prp_resp: %0d errors", errors);
    end
    $display("tb_prp_resp: PASS");
    $finish;
  end

endmodule
