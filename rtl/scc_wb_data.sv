module scc_wb_data (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_drain,
  input  logic         scan_en,
  input  logic         ctrl_ecc_en,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [32:0]  burst_line,
  input  logic [2:0]   burst_way,
  input  logic [3:0]   burst_mask,
  input  logic [1:0]   burst_scope,
  input  logic         burst_epoch,

  output logic         bank_wb_valid,
  output logic [7:0]   bank_wb_set,
  output logic [2:0]   bank_wb_way,
  output logic [1:0]   bank_wb_sector,
  input  logic         bank_ret_valid,
  input  logic [287:0] bank_ret_data,

  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  output logic         ev_ecc_corrected,
  output logic         ecc_error_valid,
  output logic [1:0]   ecc_error_scope,
  output logic         ecc_error_epoch,
  output logic [39:0]  ecc_error_address,

  output logic         wb_idle
);

  localparam int SLOTS = 6;
  localparam int STAGING = SLOTS - 2;

  // data bit i has the i-th value in 3..127 with two or more bits set as its column
  function automatic logic [6:0] column(input int bit_index);
    int found;
    found = 0;
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == bit_index)
          return 7'(value);
        found++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [63:0] check_mask(input logic [2:0] check_bit);
    logic [63:0] mask;
    logic [6:0]  value;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      value = column(bit_index);
      mask[bit_index] = value[check_bit];
    end
    return mask;
  endfunction

  function automatic logic [1:0] first_sector(input logic [2:0] mask);
    if (mask[0])
      return 2'd0;
    if (mask[1])
      return 2'd1;
    if (mask[2])
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [1:0] last_sector(input logic [3:1] mask);
    if (mask[3])
      return 2'd3;
    if (mask[2])
      return 2'd2;
    if (mask[1])
      return 2'd1;
    return 2'd0;
  endfunction

  typedef struct packed {
    logic        read;
    logic        last;
    logic [24:0] tag;
    logic [7:0]  set;
    logic [1:0]  sector;
    logic [1:0]  scope;
    logic        epoch;
  } beat_t;

  logic         current_valid;
  logic [32:0]  current_line;
  logic [2:0]   current_way;
  logic [3:0]   current_mask;
  logic [1:0]   current_scope;
  logic         current_epoch;
  logic [1:0]   current_sector;
  logic [1:0]   current_last;
  logic         current_clk;
  logic         burst_take;

  logic [2:0]   slots_used;
  logic [2:0]   slots_kept;
  logic         issue;
  logic         issue_last;

  logic         command_valid;
  beat_t        command;
  beat_t        command_next;
  logic         command_clk;
  logic         flight_valid;
  beat_t        flight;
  logic         flight_clk;
  logic         arrive_valid;
  beat_t        arrive;
  logic         arrive_clk;

  logic         return_valid;
  beat_t        return_beat;
  logic         return_present;
  logic [287:0] return_data;
  logic         return_clk;
  logic         return_data_clk;

  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;
  logic [255:0] corrected;
  logic         beat_uncorrectable;
  logic         beat_corrected;
  logic         return_strobe;

  logic [255:0] staging_data [STAGING];
  logic         staging_strobe [STAGING];
  logic         staging_last [STAGING];
  logic [1:0]   staging_head;
  logic [1:0]   staging_tail;
  logic [2:0]   staging_count;
  logic         staging_empty;
  logic         staging_full;

  logic         w_load;
  logic         w_fill;
  logic         w_clk;
  logic         w_strobe;
  logic         return_to_w;
  logic         return_to_staging;
  logic         return_leaves;
  logic         staging_pop;
  logic         error_clk;

  // burst being issued
  assign issue = current_valid && slots_used != 3'(SLOTS);
  assign issue_last = current_sector == current_last;
  assign burst_ready = !current_valid || (issue && issue_last);
  assign burst_take = burst_valid && burst_ready;

  scc_clock_gate current_gate (
    .clk(clk),
    .enable(burst_take),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_line <= burst_line;
    current_way <= burst_way;
    current_mask <= burst_mask;
    current_scope <= burst_scope;
    current_epoch <= burst_epoch;
    current_last <= last_sector(burst_mask[3:1]);
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      current_valid <= 1'b0;
    else
      current_valid <= burst_take || (current_valid && !(issue && issue_last));
    if (burst_take)
      current_sector <= first_sector(burst_mask[2:0]);
    else if (issue)
      current_sector <= current_sector + 1'b1;
  end

  // slot count
  // a slot is held from the registered read command to the W handshake. six cover the
  // loop of command, two bank cycles, return register, W register and the count update.
  assign slots_kept = slots_used + 3'(issue);

  always_ff @(posedge clk) begin
    if (core_rst)
      slots_used <= 3'd0;
    else if (axi_wvalid && axi_wready)
      slots_used <= slots_kept - 1'b1;
    else
      slots_used <= slots_kept;
  end

  // read command and its beat
  // clean sectors inside the burst and every beat issued during the drain are not read
  // and leave with WSTRB low
  always_comb begin
    command_next.read = current_mask[current_sector] && !core_drain;
    command_next.last = issue_last;
    command_next.tag = current_line[32:8];
    command_next.set = current_line[7:0];
    command_next.sector = current_sector;
    command_next.scope = current_scope;
    command_next.epoch = current_epoch;
  end

  scc_clock_gate command_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_next;
    bank_wb_way <= current_way;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      command_valid <= 1'b0;
      bank_wb_valid <= 1'b0;
    end
    else begin
      command_valid <= issue;
      bank_wb_valid <= issue && command_next.read;
    end
  end

  assign bank_wb_set = command.set;
  assign bank_wb_sector = command.sector;

  // beats in the banks
  scc_clock_gate flight_gate (
    .clk(clk),
    .enable(command_valid),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight <= command;
  end

  scc_clock_gate arrive_gate (
    .clk(clk),
    .enable(flight_valid),
    .test_enable(scan_en),
    .gated_clk(arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive <= flight;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end
    else begin
      flight_valid <= command_valid;
      arrive_valid <= flight_valid;
    end
  end

  // return register
  scc_clock_gate return_gate (
    .clk(clk),
    .enable(arrive_valid),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  scc_clock_gate return_data_gate (
    .clk(clk),
    .enable(arrive_valid && arrive.read),
    .test_enable(scan_en),
    .gated_clk(return_data_clk)
  );

  always_ff @(posedge return_clk) begin
    return_beat <= arrive;
    return_present <= bank_ret_valid;
  end

  always_ff @(posedge return_data_clk) begin
    return_data <= bank_ret_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      return_valid <= 1'b0;
    else
      return_valid <= arrive_valid || (return_valid && !return_leaves);
  end

  // check and correct
  for (genvar word = 0; word < 4; word++) begin : words
    logic [63:0] data;
    logic [7:0]  check;
    logic [6:0]  syndrome;
    logic        parity;

    assign data = return_data[64 * word +: 64];
    assign check = return_data[256 + 8 * word +: 8];

    for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : checks
      localparam logic [63:0] MASK = check_mask(3'(check_bit));
      assign syndrome[check_bit] = ^(data & MASK) ^ check[check_bit];
    end

    assign parity = ^{data, check};

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : bits
      localparam logic [6:0] COLUMN = column(bit_index);
      assign corrected[64 * word + bit_index] = data[bit_index] ^ (ctrl_ecc_en && parity && syndrome == COLUMN);
    end

    // a single error whose syndrome lies above the last column cannot be corrected
    assign word_uncorrectable[word] = parity ? syndrome > 7'd71 : syndrome != 7'd0;
    assign word_corrected[word] = parity && !word_uncorrectable[word];
  end

  assign beat_uncorrectable = ctrl_ecc_en && return_beat.read && return_present && |word_uncorrectable;
  assign beat_corrected = ctrl_ecc_en && return_beat.read && return_present && |word_corrected;
  assign return_strobe = return_beat.read && return_present && !beat_uncorrectable;

  // staging and W register
  // every beat flop is a slot: the return register, four staging entries and the W register
  assign staging_empty = staging_count == 3'd0;
  assign staging_full = staging_count == 3'(STAGING);
  assign w_load = !axi_wvalid || axi_wready;
  assign w_fill = w_load && (!staging_empty || return_valid);
  assign staging_pop = w_load && !staging_empty;
  assign return_to_w = w_load && staging_empty && return_valid;
  assign return_to_staging = return_valid && !return_to_w && (!staging_full || staging_pop);
  assign return_leaves = return_to_w || return_to_staging;

  for (genvar slot = 0; slot < STAGING; slot++) begin : staging
    logic         slot_clk;
    logic [255:0] data;
    logic         strobe;
    logic         last;

    scc_clock_gate gate (
      .clk(clk),
      .enable(return_valid && staging_tail == 2'(slot) && (!staging_full || w_load)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= corrected;
      strobe <= return_strobe;
      last <= return_beat.last;
    end

    assign staging_data[slot] = data;
    assign staging_strobe[slot] = strobe;
    assign staging_last[slot] = last;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      staging_head <= 2'd0;
      staging_tail <= 2'd0;
      staging_count <= 3'd0;
    end
    else begin
      if (staging_pop)
        staging_head <= staging_head + 1'b1;
      if (return_to_staging)
        staging_tail <= staging_tail + 1'b1;
      if (return_to_staging && !staging_pop)
        staging_count <= staging_count + 1'b1;
      else if (staging_pop && !return_to_staging)
        staging_count <= staging_count - 1'b1;
    end
  end

  scc_clock_gate w_gate (
    .clk(clk),
    .enable(w_fill),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (staging_empty) begin
      axi_wdata <= corrected;
      w_strobe <= return_strobe;
    end
    else begin
      axi_wdata <= staging_data[staging_head];
      w_strobe <= staging_strobe[staging_head];
    end
  end

  // wlast is a control output, so it is reset and kept off the gated clock
  always_ff @(posedge clk) begin
    if (core_rst)
      axi_wlast <= 1'b0;
    else if (w_fill)
      axi_wlast <= staging_empty ? return_beat.last : staging_last[staging_head];
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      axi_wvalid <= 1'b0;
    else
      axi_wvalid <= w_fill || !w_load;
  end

  assign axi_wstrb = {32{w_strobe}};

  // error events
  // the address register loads whenever the return register is full and ends up with
  // the beat that left
  scc_clock_gate error_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    ecc_error_address <= {return_beat.tag, return_beat.set, return_beat.sector, 5'b0};
    ecc_error_scope <= return_beat.scope;
    ecc_error_epoch <= return_beat.epoch;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_ecc_corrected <= 1'b0;
      ecc_error_valid <= 1'b0;
    end
    else begin
      ev_ecc_corrected <= return_leaves && beat_corrected && !beat_uncorrectable;
      ecc_error_valid <= return_leaves && beat_uncorrectable;
    end
  end

  assign wb_idle = !current_valid && !burst_valid && slots_used == 3'd0;

  // checks
  // core_rst is random until the first clock edge, so the checks also wait for the power-on
  // reset, read by name from scc because a port would change the synthesized netlist
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (scc.power_on_reset || slots_used <= 3'(SLOTS));
      assert (scc.power_on_reset || !(arrive_valid && return_valid && !return_leaves));
      assert (scc.power_on_reset || !(arrive_valid && arrive.read && !bank_ret_valid));
      assert (scc.power_on_reset || !(bank_ret_valid && !(arrive_valid && arrive.read)));
      assert (scc.power_on_reset || !(axi_wvalid && axi_wready && slots_used == 3'd0));
    end
  end

endmodule
