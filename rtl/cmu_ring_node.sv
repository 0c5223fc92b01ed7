// Register ring node that takes the requests addressed to this block and forwards every other word.
module cmu_ring_node #(
  parameter logic [5:0] RING_NODE = 6'h05
)
(
  input  logic        clk,
  input  logic        rst_n,

  // RING
  input  logic        in_valid,
  input  logic        in_head,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_head,
  output logic [31:0] out_data,

  // REQUEST TO THE CROSSING
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // RESPONSE FROM THE CROSSING
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

  logic        busy;            // a request is held until its response has left
  logic        data_due;        // the write data word of the taken request is in this slot
  logic        hdr_write;
  logic [5:0]  hdr_tag;
  logic [15:0] hdr_addr;
  logic        take;
  logic        take_data;
  logic        forward;
  logic        rsp_pending;     // response waiting for an idle slot
  logic        rsp_second;      // read data word goes out in this slot
  logic [1:0]  rsp_status_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_start;
  logic        response_last;
  logic [32:0] buf_word [2];    // {head, data}, index 0 leaves first
  logic [1:0]  buf_count;
  logic        buf_pop;
  logic        buf_push;
  logic [32:0] in_word;
  logic [31:0] rsp_head_word;

  // INPUT CLASSIFICATION
  assign take = in_valid
              & in_head
              & ~in_data[31]
              & (in_data[30:25] == RING_NODE)
              & ~busy;
  assign take_data = data_due & in_valid & ~in_head;
  assign forward = in_valid & ~take & ~take_data;

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      data_due <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      data_due <= take & in_data[24];
      req_valid <= (take & ~in_data[24]) | data_due;
      if (take) begin
        busy <= 1'b1;
      end else if (response_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hdr_write <= in_data[24];
      hdr_tag <= in_data[21:16];
      hdr_addr <= in_data[15:0];
    end
    if (take_data) begin
      req_wdata <= in_data;
    end
  end

  assign req_write = hdr_write;
  assign req_addr = hdr_addr;

  // RESPONSE HOLD
  assign rsp_start = rsp_pending & (buf_count == 2'd0) & ~rsp_second & ~forward;
  assign response_last = (rsp_start & hdr_write) | rsp_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pending <= 1'b0;
      rsp_second <= 1'b0;
    end else begin
      if (rsp_valid) begin
        rsp_pending <= 1'b1;
      end else if (rsp_start) begin
        rsp_pending <= 1'b0;
      end
      rsp_second <= rsp_start & ~hdr_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      rsp_status_q <= rsp_status;
      rsp_rdata_q <= rsp_rdata;
    end
  end

  // FORWARDING BUFFER
  // The buffer only fills while the data word of a response holds the output,
  // and a response starts only when it is empty, so it never overflows.
  assign in_word = {in_head, in_data};
  assign buf_pop = (buf_count != 2'd0);
  assign buf_push = forward & (buf_pop | rsp_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_count <= 2'd0;
    end else begin
      buf_count <= buf_count + {1'b0, buf_push} - {1'b0, buf_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buf_pop) begin
      buf_word[0] <= buf_word[1];
    end
    if (buf_push) begin
      if (buf_count == 2'd0 || (buf_count == 2'd1 && buf_pop)) begin
        buf_word[0] <= in_word;
      end else begin
        buf_word[1] <= in_word;
      end
    end
  end

  // OUTPUT SLOT
  assign rsp_head_word = {1'b1, RING_NODE, hdr_write, rsp_status_q, hdr_tag, hdr_addr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_head <= 1'b0;
      out_data <= 32'd0;
    end else if (buf_pop) begin
      out_valid <= 1'b1;
      out_head <= buf_word[0][32];
      out_data <= buf_word[0][31:0];
    end else if (rsp_second) begin
      out_valid <= 1'b1;
      out_head <= 1'b0;
      out_data <= rsp_rdata_q;
    end else if (rsp_start) begin
      out_valid <= 1'b1;
      out_head <= 1'b1;
      out_data <= rsp_head_word;
    end else begin
      out_valid <= forward;
      out_head <= in_head & forward;
      out_data <= forward ? in_data : 32'd0;
    end
  end

endmodule
