module bank_model
  import scc_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         bank_wb_valid,
  input  logic [7:0]   bank_wb_set,
  input  logic [2:0]   bank_wb_way,
  input  logic [1:0]   bank_wb_sector,
  output logic         bank_ret_valid,
  output logic [287:0] bank_ret_data
);

  logic [255:0] store [SETS*WAYS*SECTORS];
  read_t reads[$];
  injection_t injections[$];
  bit enabled;
  int single_percent;
  logic [63:0] random_state;
  int read_count;
  int reads_corrected;
  int reads_uncorrectable;

  logic         stage_valid;
  logic [287:0] stage_data;

  initial begin
    for (int i = 0; i < SETS*WAYS*SECTORS; i++)
      store[i] = '0;
    enabled = 0;
    single_percent = 0;
    random_state = 64'h1;
    read_count = 0;
    reads_corrected = 0;
    reads_uncorrectable = 0;
    stage_valid = 0;
    stage_data = '0;
    bank_ret_valid = 0;
    bank_ret_data = '0;
  end

  function automatic int index_of(int set_index, int way, int sector);
    return (set_index * WAYS + way) * SECTORS + sector;
  endfunction

  function automatic void write_sector(int set_index, int way, int sector, logic [255:0] data);
    store[index_of(set_index, way, sector)] = data;
  endfunction

  function automatic logic [255:0] read_sector(int set_index, int way, int sector);
    return store[index_of(set_index, way, sector)];
  endfunction

  // Flips bits of one 72-bit code word (0 to 63 data, 64 to 71 check) the next time the sector is read.
  // Several injections on one sector all act on that read.
  function automatic void inject(int set_index, int way, int sector, int word, int first, int second = -1,
                                 int third = -1);
    injection_t item;
    item.set_index = 8'(set_index);
    item.way = 3'(way);
    item.sector = 2'(sector);
    item.word = 2'(word);
    item.flips = 72'd1 << first;
    if (second >= 0)
      item.flips[second] = 1'b1;
    if (third >= 0)
      item.flips[third] = 1'b1;
    injections.push_back(item);
  endfunction

  function automatic void clear_log();
    reads.delete();
  endfunction

  // reads are answered two edges after the command, so the command is held one edge in a stage
  task automatic step();
    bank_ret_valid <= stage_valid;
    bank_ret_data <= stage_data;
    stage_valid <= 0;
    if (enabled && bank_wb_valid) begin
      read_t item;
      item.stamp = cycle;
      item.set_index = bank_wb_set;
      item.way = bank_wb_way;
      item.sector = bank_wb_sector;
      item.data = store[index_of(int'(bank_wb_set), int'(bank_wb_way), int'(bank_wb_sector))];
      item.sent = secded_encode(item.data);
      item.injected = 0;
      for (int i = injections.size() - 1; i >= 0; i--)
        if (injections[i].set_index == bank_wb_set && injections[i].way == bank_wb_way &&
            injections[i].sector == bank_wb_sector) begin
          for (int b = 0; b < 72; b++)
            if (injections[i].flips[b]) begin
              int position;
              position = code_bit(int'(injections[i].word), b);
              item.sent[position] = ~item.sent[position];
            end
          injections.delete(i);
        end
      if (single_percent > 0 && random_step(random_state) % 100 < 64'(single_percent)) begin
        int position;
        position = int'(random_step(random_state) % 288);
        item.sent[position] = ~item.sent[position];
      end
      begin
        bit corrected;
        bit bad;
        corrected = 0;
        bad = 0;
        for (int k = 0; k < 4; k++) begin
          int outcome;
          outcome = secded_outcome(item.sent[64*k +: 64], item.sent[256 + 8*k +: 8]);
          if (outcome == 1)
            corrected = 1;
          if (outcome == 2)
            bad = 1;
        end
        item.injected = bad ? 2'd2 : corrected ? 2'd1 : 2'd0;
        if (bad)
          reads_uncorrectable++;
        else if (corrected)
          reads_corrected++;
      end
      reads.push_back(item);
      read_count++;
      stage_valid <= 1;
      stage_data <= item.sent;
    end
  endtask

  always @(posedge clk)
    step();

endmodule
