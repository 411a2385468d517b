// Five-way priority merge of the search and top-tree answers into the result port.
module pcl_resolver (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  match_valid,      // search pipelines 0 to 3, top tree 4
  input  logic [4:0]  match_hit,
  input  logic [69:0] match_rule_id,    // 14 bits per answer

  input  logic        delayed_valid,
  input  logic [15:0] delayed_tag,
  input  logic        delayed_window,

  output logic        result_valid,
  output logic        result_hit,
  output logic [13:0] result_rule_id,
  output logic [15:0] result_tag
);

  // INPUT REGISTERS
  // Each rule ID is registered twice, once for the pairwise compares and once
  // for the merge, so that no copy drives more loads than one use needs.
  logic [4:0]  valid_e20;
  logic [4:0]  hit_e20;
  logic [13:0] compare_id_e20 [5];
  logic [13:0] select_id_e20 [5];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_e20 <= 5'd0;
    else
      valid_e20 <= match_valid;
  end

  always_ff @(posedge clk) begin
    hit_e20 <= match_hit;
    for (int answer = 0; answer < 5; answer++) begin
      compare_id_e20[answer] <= match_rule_id[14*answer +: 14];
      select_id_e20[answer]  <= match_rule_id[14*answer +: 14];
    end
  end

  // SMALLEST HITTING ID
  // Every pair is compared once and at once, to keep the merge to one compare
  // deep. Equal IDs go to the lower answer so exactly one answer wins. Keys
  // sampled while the CLEAR window was open count no hit, which leaves the ID
  // at zero with no gate after the merge.
  logic [4:0]  hit;
  logic [4:0]  at_or_below [5];    // [lower][higher] answer, lower ID at or below
  logic [4:0]  win;
  logic [13:0] best_id;

  assign hit = valid_e20 & hit_e20 & {5{~delayed_window}};

  always_comb begin
    for (int lower = 0; lower < 5; lower++) begin
      at_or_below[lower] = 5'd0;
      for (int higher = lower + 1; higher < 5; higher++)
        at_or_below[lower][higher] = compare_id_e20[lower] <= compare_id_e20[higher];
    end
  end

  always_comb begin
    for (int answer = 0; answer < 5; answer++) begin
      win[answer] = hit[answer];
      for (int other = 0; other < 5; other++) begin
        if (other < answer && hit[other] && at_or_below[other][answer])
          win[answer] = 1'b0;
        if (other > answer && hit[other] && !at_or_below[answer][other])
          win[answer] = 1'b0;
      end
    end
  end

  always_comb begin
    best_id = 14'd0;
    for (int answer = 0; answer < 5; answer++)
      best_id = best_id | (win[answer] ? select_id_e20[answer] : 14'd0);
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_hit     <= 1'b0;
      result_rule_id <= 14'd0;
      result_tag     <= 16'd0;
    end else begin
      result_valid   <= delayed_valid;
      result_hit     <= |hit;
      result_rule_id <= best_id;
      result_tag     <= delayed_valid ? delayed_tag : 16'd0;
    end
  end

endmodule
