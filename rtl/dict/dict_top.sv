module dict_top
  import dict_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic clk,
  input  logic rst,

  // index
  input  logic [ENGINES-1:0]       idx_rd,
  input  logic [ENGINES-1:0][11:0] idx_addr,
  output logic [ENGINES-1:0][17:0] idx_entry,

  // verify requests
  input  logic [ENGINES-1:0]        vq_valid,
  output logic [ENGINES-1:0]        vq_ready,
  input  logic [ENGINES-1:0][15:0]  vq_pos,
  input  logic [ENGINES-1:0][4:0]   vq_len,
  input  logic [ENGINES-1:0][10:0]  vq_num,
  input  logic [ENGINES-1:0][255:0] vq_bytes,
  input  logic [ENGINES-1:0][2:0]   vq_before,
  input  logic [ENGINES-1:0][5:0]   vq_after,

  // verify results
  output logic [ENGINES-1:0]       vr_valid,
  output logic [ENGINES-1:0][15:0] vr_pos,
  output logic [ENGINES-1:0]       vr_pass,
  output logic [ENGINES-1:0][2:0]  vr_prefix,
  output logic [ENGINES-1:0][5:0]  vr_cover,
  output logic [ENGINES-1:0][3:0]  vr_xform,
  output logic [ENGINES-1:0][4:0]  vr_len,
  output logic [ENGINES-1:0][10:0] vr_num,

  // installation
  input  logic        inst_valid,
  input  logic [1:0]  inst_sel,
  input  logic [16:0] inst_addr,
  input  logic [17:0] inst_data
);

  localparam int PAIRS = (ENGINES + 1) / 2;
  localparam int PORTS = 2 * PAIRS;

  if (!(ENGINES == 1 || (ENGINES >= 2 && ENGINES <= 8 && ENGINES % 2 == 0))) begin : g_bad_count
    $error("dict_top: ENGINES must be 1 or an even number up to 8");
  end

  // installation register, fanned out to every memory
  logic        install_valid;
  logic [1:0]  install_sel;
  logic [16:0] install_addr;
  logic [17:0] install_data;

  always_ff @(posedge clk)
    if (rst)
      install_valid <= 1'b0;
    else
      install_valid <= inst_valid;

  always_ff @(posedge clk) begin
    install_sel <= inst_sel;
    install_addr <= inst_addr;
    install_data <= inst_data;
  end

  // engine ports padded to whole pairs
  logic [PORTS-1:0]        pair_vq_valid, pair_vq_ready, pair_vr_valid;
  logic [PORTS-1:0][15:0]  pair_vq_pos;
  logic [PORTS-1:0][4:0]   pair_vq_len;
  logic [PORTS-1:0][10:0]  pair_vq_num;
  logic [PORTS-1:0][255:0] pair_vq_bytes;
  logic [PORTS-1:0][2:0]   pair_vq_before;
  logic [PORTS-1:0][5:0]   pair_vq_after;

  always_comb begin
    pair_vq_valid = '0;
    pair_vq_pos = '0;
    pair_vq_len = '0;
    pair_vq_num = '0;
    pair_vq_bytes = '0;
    pair_vq_before = '0;
    pair_vq_after = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pair_vq_valid[e] = vq_valid[e];
      pair_vq_pos[e] = vq_pos[e];
      pair_vq_len[e] = vq_len[e];
      pair_vq_num[e] = vq_num[e];
      pair_vq_bytes[e] = vq_bytes[e];
      pair_vq_before[e] = vq_before[e];
      pair_vq_after[e] = vq_after[e];
    end
  end

  // verify list
  logic              entry_write;
  logic [3:0]        entry_number;
  transform_t        entry;
  logic              table_write;
  logic              table_next;
  logic [3:0]        table_address;
  logic [3:0]        table_data;

  dict_config config_builder (
    .clk           (clk),
    .rst           (rst),
    .inst_valid    (install_valid),
    .inst_sel      (install_sel),
    .inst_addr     (install_addr[8:0]),
    .inst_data     (install_data[7:0]),
    .entry_write   (entry_write),
    .entry_number  (entry_number),
    .entry         (entry),
    .table_write   (table_write),
    .table_next    (table_next),
    .table_address (table_address),
    .table_data    (table_data)
  );

  // An index copy per engine, placed beside its engine: a copy shared by the two engines of a
  // pair sat beside one of them, and its block RAM output then crossed the die to the other.
  for (genvar e = 0; e < ENGINES; e++) begin : g_index
    dict_index #(.READS(1)) index (
      .clk        (clk),
      .rd         (idx_rd[e]),
      .addr       (idx_addr[e]),
      .entry      (idx_entry[e]),
      .write      (install_valid && install_sel == SEL_INDEX),
      .write_addr (install_addr[11:0]),
      .write_data (install_data)
    );
  end

  // verifiers, one per engine pair
  logic          [PAIRS-1:0]        request_valid;
  word_request_t [PAIRS-1:0]        request;
  logic          [PAIRS-1:0]                        word_valid;
  logic          [PAIRS-1:0][SLICES-1:0]             word_source;
  logic          [SLICES-1:0][1:0][127:0]            word;
  logic          [SLICES-1:0][1:0][3:0]              word_rotate;
  logic          [PAIRS-1:0][SLICES-1:0][127:0]      pair_low;
  logic          [PAIRS-1:0][SLICES-1:0][63:0]       pair_high;
  logic          [PAIRS-1:0][SLICES-1:0][3:0]        pair_rotate;

  // A verifier of parity p starts its word on port p of the slice and takes
  // the folded second half from the other port.
  always_comb
    for (int k = 0; k < PAIRS; k++)
      for (int s = 0; s < SLICES; s++) begin
        pair_low[k][s] = word[s][k % 2];
        pair_high[k][s] = word[s][1 - k % 2][63:0];
        pair_rotate[k][s] = word_rotate[s][k % 2];
      end

  logic [PAIRS-1:0][15:0] result_pos;
  logic [PAIRS-1:0]       result_pass;
  logic [PAIRS-1:0][2:0]  result_prefix;
  logic [PAIRS-1:0][5:0]  result_cover;
  logic [PAIRS-1:0][3:0]  result_xform;
  logic [PAIRS-1:0][4:0]  result_len;
  logic [PAIRS-1:0][10:0] result_num;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    // The verify list words are registered once more beside each verifier and
    // kept apart, because a flat netlist otherwise drives the match tables of
    // every verifier from one register.
    logic       list_write;
    logic [3:0] list_number;
    transform_t list_entry;
    logic [3:0] word_address, word_data;

    // the builder holds entry_write low from the first cycle of a reset, so
    // the copy needs no reset of its own
    (* keep *) always_ff @(posedge clk) begin
      list_write <= entry_write;
      list_number <= entry_number;
      list_entry <= entry;
      word_address <= table_address;
      word_data <= table_data;
    end

    verifier check (
      .clk           (clk),
      .rst           (rst),
      .vq_valid      (pair_vq_valid[2*k +: 2]),
      .vq_ready      (pair_vq_ready[2*k +: 2]),
      .vq_pos        (pair_vq_pos[2*k +: 2]),
      .vq_len        (pair_vq_len[2*k +: 2]),
      .vq_num        (pair_vq_num[2*k +: 2]),
      .vq_bytes      (pair_vq_bytes[2*k +: 2]),
      .vq_before     (pair_vq_before[2*k +: 2]),
      .vq_after      (pair_vq_after[2*k +: 2]),
      .vr_valid      (pair_vr_valid[2*k +: 2]),
      .vr_pos        (result_pos[k]),
      .vr_pass       (result_pass[k]),
      .vr_prefix     (result_prefix[k]),
      .vr_cover      (result_cover[k]),
      .vr_xform      (result_xform[k]),
      .vr_len        (result_len[k]),
      .vr_num        (result_num[k]),
      .entry_write   (list_write),
      .entry_number  (list_number),
      .entry         (list_entry),
      .table_write   (table_write),
      .table_next    (table_next),
      .table_address (word_address),
      .table_data    (word_data),
      .request_valid (request_valid[k]),
      .request       (request[k]),
      .word_valid    (word_valid[k]),
      .word_source   (word_source[k]),
      .slice_low     (pair_low[k]),
      .slice_high    (pair_high[k]),
      .slice_rotate  (pair_rotate[k])
    );
  end

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      vq_ready[e] = pair_vq_ready[e];
      vr_valid[e] = pair_vr_valid[e];
      vr_pos[e] = result_pos[e / 2];
      vr_pass[e] = result_pass[e / 2];
      vr_prefix[e] = result_prefix[e / 2];
      vr_cover[e] = result_cover[e / 2];
      vr_xform[e] = result_xform[e / 2];
      vr_len[e] = result_len[e / 2];
      vr_num[e] = result_num[e / 2];
    end

  // store slices and the crossbar between them and the verifiers
  logic [SLICES-1:0][1:0]       port_high;
  logic [SLICES-1:0][1:0][13:0] port_offset;
  logic [SLICES-1:0][1:0][4:0]  port_length;
  logic [SLICES-1:0][1:0][3:0]   read_rotate;
  logic [SLICES-1:0][1:0][7:0]   read_fold;
  logic [SLICES-1:0][1:0][127:0] read_data;

  dict_crossbar #(
    .VERIFIERS (PAIRS)
  ) crossbar (
    .clk           (clk),
    .rst           (rst),
    .request_valid (request_valid),
    .request       (request),
    .port_high     (port_high),
    .port_offset   (port_offset),
    .port_length   (port_length),
    .read_rotate   (read_rotate),
    .read_fold     (read_fold),
    .read_data     (read_data),
    .word_valid    (word_valid),
    .word_source   (word_source),
    .word          (word),
    .word_rotate   (word_rotate)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    dict_slice #(
      .SLICE (s)
    ) slice (
      .clk         (clk),
      .inst_valid  (install_valid),
      .inst_sel    (install_sel),
      .inst_addr   (install_addr),
      .inst_data   (install_data[14:0]),
      .port_high   (port_high[s]),
      .port_offset (port_offset[s]),
      .port_length (port_length[s]),
      .read_rotate (read_rotate[s]),
      .read_fold   (read_fold[s]),
      .read_data   (read_data[s])
    );
  end

endmodule
