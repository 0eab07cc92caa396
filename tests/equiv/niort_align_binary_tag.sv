// ----------------------------------------------------------------------------
// niort_align_binary_tag.sv: grade alignment unit on binary ingress tags
// ----------------------------------------------------------------------------

module niort_align_binary_tag (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic [1:0]            ingress_start,
  input  logic [1:0]            ingress_orphan,
  input  logic [1:0]            ingress_good_end,
  input  logic [1:0]            ingress_broken_end,
  input  logic [1:0][5:0]       ingress_tag,
  input  logic [1:0][319:0]     ingress_data,
  input  logic [1:0][5:0]       holding_tag,
  input  logic [1:0][319:0]     holding_data,

  output logic                  align_valid,
  output logic                  align_group,
  output logic [5:0]            align_tag,
  output logic [319:0]          align_data_a,
  output logic [319:0]          align_data_b,

  output logic [1:0]            replay_set_valid,
  output logic [5:0]            replay_set_tag_0,
  output logic [5:0]            replay_set_tag_1,

  output logic [1:0]            event_duplicate,
  output logic [1:0]            event_order
);

  // One-hot tags, as the ingress registers hold them
  logic [1:0][63:0] ingress_tag_hot;

  for (genvar c = 0; c < 2; c++) begin : g_tag_hot
    assign ingress_tag_hot[c] = 64'(1) << ingress_tag[c];
  end

  niort_align u_align (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ingress_start      (ingress_start),
    .ingress_orphan     (ingress_orphan),
    .ingress_good_end   (ingress_good_end),
    .ingress_broken_end (ingress_broken_end),
    .ingress_tag        (ingress_tag),
    .ingress_tag_hot    (ingress_tag_hot),
    .ingress_data       (ingress_data),
    .holding_tag        (holding_tag),
    .holding_data       (holding_data),
    .align_valid        (align_valid),
    .align_group        (align_group),
    .align_tag          (align_tag),
    .align_data_a       (align_data_a),
    .align_data_b       (align_data_b),
    .replay_set_valid   (replay_set_valid),
    .replay_set_tag_0   (replay_set_tag_0),
    .replay_set_tag_1   (replay_set_tag_1),
    .event_duplicate    (event_duplicate),
    .event_order        (event_order)
  );

endmodule
