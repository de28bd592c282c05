// ============================================================================
// oqa_lane_arbiter.sv : round robin among the pipes of one lane
// ============================================================================

module oqa_lane_arbiter #(
  parameter int COUNT = 1,
  parameter int WIDTH = 19
) (
  input  logic                        clk,
  input  logic                        logic_reset,
  input  logic [COUNT-1:0]            request,
  input  logic                        accept,
  input  logic [COUNT-1:0][WIDTH-1:0] in_data,
  output logic [COUNT-1:0]            grant,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data
);

  if (COUNT == 1) begin : g_single

    // one pipe per lane
    assign grant    = request & accept;
    assign out_data = in_data[0];

  end else begin : g_round_robin

    localparam int INDEX_W = $clog2(COUNT);

    logic [INDEX_W-1:0] last_index;
    logic [COUNT-1:0]   choice;

    // first requester after the last grant
    always_comb begin
      int candidate;

      choice = '0;
      for (int offset = COUNT; offset >= 1; offset--) begin
        candidate = int'(last_index) + offset;
        if (candidate >= COUNT) begin
          candidate = candidate - COUNT;
        end
        if (request[candidate]) begin
          choice = '0;
          choice[candidate] = 1'b1;
        end
      end
    end

    assign grant = choice & {COUNT{accept}};

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        last_index <= INDEX_W'(COUNT - 1);
      end else begin
        for (int index = 0; index < COUNT; index++) begin
          if (grant[index]) begin
            last_index <= INDEX_W'(index);
          end
        end
      end
    end

    // data select, one-hot on the choice so that accept stays off this path
    always_comb begin
      out_data = '0;
      for (int index = 0; index < COUNT; index++) begin
        out_data = out_data | ({WIDTH{choice[index]}} & in_data[index]);
      end
    end

  end

  assign out_valid = |grant;

endmodule
