// AXI write manager

module owr_axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         aw_push,
  input  logic [39:4]  aw_addr,
  input  logic [4:0]   aw_beats,
  output logic         aw_room,

  input  logic         w_push,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strb,
  input  logic         w_last,
  output logic         w_room,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic         burst_done,
  output logic         axi_err,
  output logic         idle
);

  localparam int QUEUE = 4;
  localparam int MAX_OUTSTANDING = 64;

  // tie fixed burst attributes
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'b100;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;

  // queue segments
  logic [35:0] segment_beat [QUEUE];
  logic [4:0]  segment_beats [QUEUE];
  logic [1:0]  aw_write_ptr;
  logic [1:0]  aw_read_ptr;
  logic [2:0]  aw_queued;
  logic        aw_load;
  logic        aw_split;
  logic        aw_pop;
  logic [35:0] head_beat;
  logic [4:0]  head_beats;
  logic [8:0]  page_beats;
  logic [4:0]  burst_beats;
  logic [6:0]  outstanding;
  logic        b_taken;
  logic        b_error;

  // room counts the push already registered in the packer
  assign aw_room = ({1'b0, aw_queued} + {3'd0, aw_push}) <= 4'(QUEUE - 2);

  assign head_beat = segment_beat[aw_read_ptr];
  assign head_beats = segment_beats[aw_read_ptr];
  assign page_beats = 9'd256 - {1'b0, head_beat[7:0]};
  assign aw_split = {4'd0, head_beats} > page_beats;
  assign burst_beats = aw_split ? page_beats[4:0] : head_beats;
  assign aw_load = (aw_queued != 3'd0) && (!axi_awvalid || axi_awready) && (outstanding < 7'(MAX_OUTSTANDING));
  assign aw_pop = aw_load && !aw_split;

  always_ff @(posedge clk) begin
    if (aw_push) begin
      segment_beat[aw_write_ptr] <= aw_addr;
      segment_beats[aw_write_ptr] <= aw_beats;
    end
    // split at the 4 KB boundary and keep the rest at the head
    if (aw_load && aw_split) begin
      segment_beat[aw_read_ptr] <= head_beat + {31'd0, burst_beats};
      segment_beats[aw_read_ptr] <= head_beats - burst_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write_ptr <= 2'd0;
      aw_read_ptr <= 2'd0;
      aw_queued <= 3'd0;
    end else begin
      aw_write_ptr <= aw_write_ptr + 2'(aw_push);
      aw_read_ptr <= aw_read_ptr + 2'(aw_pop);
      aw_queued <= aw_queued + 3'(aw_push) - 3'(aw_pop);
    end
  end

  // register the AW port
  // The ready pin loads the port register directly, because a registered copy would send each burst twice.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awlen <= 8'd0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
      axi_awlen <= {3'd0, burst_beats - 5'd1};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awaddr <= {head_beat, 4'd0};
    end
  end

  // buffer W beats
  logic [127:0] skid_data [QUEUE];
  logic [15:0]  skid_strb [QUEUE];
  logic         skid_last [QUEUE];
  logic [1:0]   w_write_ptr;
  logic [1:0]   w_read_ptr;
  logic [2:0]   w_queued;
  logic         w_load;

  assign w_room = ({1'b0, w_queued} + {3'd0, w_push}) <= 4'(QUEUE - 2);
  assign w_load = (w_queued != 3'd0) && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk) begin
    if (w_push) begin
      skid_data[w_write_ptr] <= w_data;
      skid_strb[w_write_ptr] <= w_strb;
      skid_last[w_write_ptr] <= w_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write_ptr <= 2'd0;
      w_read_ptr <= 2'd0;
      w_queued <= 3'd0;
    end else begin
      w_write_ptr <= w_write_ptr + 2'(w_push);
      w_read_ptr <= w_read_ptr + 2'(w_load);
      w_queued <= w_queued + 3'(w_push) - 3'(w_load);
    end
  end

  // register the W port
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= skid_last[w_read_ptr];
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wdata <= skid_data[w_read_ptr];
      axi_wstrb <= skid_strb[w_read_ptr];
    end
  end

  // register the B port
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      axi_bready <= 1'b0;
      b_taken <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_taken <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= (axi_bresp != 2'b00) || (axi_bid != 4'd0);
  end

  // count outstanding bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
      burst_done <= 1'b0;
      axi_err <= 1'b0;
    end else begin
      if (aw_load && !(b_taken && (outstanding != 7'd0))) begin
        outstanding <= outstanding + 7'd1;
      end else if (!aw_load && b_taken && (outstanding != 7'd0)) begin
        outstanding <= outstanding - 7'd1;
      end
      burst_done <= b_taken;
      // report a response with nothing outstanding like an error response
      axi_err <= b_taken && (b_error || (outstanding == 7'd0));
    end
  end

  assign idle = (aw_queued == 3'd0) && !aw_push && !axi_awvalid && (w_queued == 3'd0) && !w_push && !axi_wvalid && (outstanding == 7'd0) && !b_taken;

endmodule
