// PRP list responder: list entries computed from the request address.
module nto_prp_resp
  import nto_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic [63:27] slot_base,
  input  logic [63:18] prp_list_base,

  // NVME QUEUE ENGINE
  input  logic         nq_prp_req_valid,
  output logic         nq_prp_req_ready,
  input  logic [63:0]  nq_prp_req_addr,

  output logic         nq_prp_rsp_valid,
  input  logic         nq_prp_rsp_ready,
  output logic [255:0] nq_prp_rsp_data,
  output logic         nq_prp_rsp_error,

  // EVENTS
  output logic         ev_prp_error
);

  // REQUEST DECODE
  // A response is kept as its LID and the number of its 32-byte group in the list. The entries are
  // rebuilt at the output from the slot base, since the entry register would be 256 bits wide.
  logic             request_taken;
  logic             request_error;
  logic [LID_W-1:0] request_lid;
  logic [2:0]       request_group;

  assign request_taken = nq_prp_req_valid & nq_prp_req_ready;
  assign request_error = (nq_prp_req_addr[63:18] != prp_list_base) | (nq_prp_req_addr[4:0] != 5'd0);
  assign request_lid   = nq_prp_req_addr[17:8];
  assign request_group = nq_prp_req_addr[7:5];

  // OUTPUT AND SKID REGISTERS
  logic             out_valid;
  logic             out_error;
  logic [LID_W-1:0] out_lid;
  logic [2:0]       out_group;
  logic             skid_valid;
  logic             skid_error;
  logic [LID_W-1:0] skid_lid;
  logic [2:0]       skid_group;
  logic             out_free;
  logic             skid_valid_next;

  assign out_free        = ~out_valid | nq_prp_rsp_ready;
  assign skid_valid_next = out_free ? 1'b0 : skid_valid | request_taken;

  // The error flag is reset with the valid bit, so that no flag output is unknown after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid        <= 1'b0;
      out_error        <= 1'b0;
      skid_valid       <= 1'b0;
      nq_prp_req_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | request_taken;
      end
      if (out_free & skid_valid) begin
        out_error <= skid_error;
      end else if (out_free & request_taken) begin
        out_error <= request_error;
      end
      skid_valid       <= skid_valid_next;
      nq_prp_req_ready <= core_ready & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_lid   <= skid_lid;
      out_group <= skid_group;
    end else if (out_free & request_taken) begin
      out_lid   <= request_lid;
      out_group <= request_group;
    end
    if (~out_free & request_taken) begin
      skid_error <= request_error;
      skid_lid   <= request_lid;
      skid_group <= request_group;
    end
  end

  // LIST ENTRIES
  // Entry k of the list is page k + 1 of the slot. Page 32 would be past the slot, and it is entry 31,
  // which is zero. No page number carries into the LID field.
  logic [5:0] page [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      page[j] = {1'b0, out_group, 2'(j)} + 6'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (out_error | page[j][5]) begin
        nq_prp_rsp_data[64*j +: 64] = '0;
      end else begin
        nq_prp_rsp_data[64*j +: 64] = {slot_base, out_lid, page[j][4:0], 12'd0};
      end
    end
  end

  assign nq_prp_rsp_valid = out_valid;
  assign nq_prp_rsp_error = out_error;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_prp_error <= 1'b0;
    end else begin
      ev_prp_error <= request_taken & request_error;
    end
  end

endmodule
