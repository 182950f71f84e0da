// ============================================================================
// row_memory_checks.sv
// Engine and its row memory select mutant agree
// ============================================================================

  // Shown on the sequencer by the row select check: no write to a row slot
  // that is read in the same cycle
  wire slots_apart = !(gold__probe__u_row_memory_write_enable
                       && (gold__probe__u_row_memory_write_slot & gold__probe__u_row_memory_read_slots) != 5'd0);

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  // Each SRAM is modelled by its output word alone. After one access made
  // alike by both copies, both see the same word, which may be any word.
  // After a cycle without an access each copy sees a word of its own,
  // because the macro's output is not defined then. The contents are left
  // out, which covers every content of the real memory as long as both
  // copies write alike and every gold access is made alike by the mutant.
  // Both are checked below.
  localparam integer SRAMS = 10;

  wire [SRAMS-1:0]    gold_access   = gold__memories__ce_in;
  wire [SRAMS-1:0]    mutant_access = mutant__memories__ce_in;
  wire [64*SRAMS-1:0] shared_word   = $anyseq;
  wire [64*SRAMS-1:0] gold_word     = $anyseq;
  wire [64*SRAMS-1:0] mutant_word   = $anyseq;

  // The output words belong to the power-up state, which the joined model
  // takes in cycle 1, so both copies see the same words there
  reg             loading              = 1'b1;
  reg [SRAMS-1:0] gold_access_before   = {SRAMS{1'b1}};
  reg [SRAMS-1:0] mutant_access_before = {SRAMS{1'b1}};

  always @(posedge clock) begin
    loading              <= 1'b0;
    gold_access_before   <= gold_access | {SRAMS{loading}};
    mutant_access_before <= mutant_access | {SRAMS{loading}};
  end

  genvar sram;
  generate
    for (sram = 0; sram < SRAMS; sram = sram + 1) begin : g_sram
      wire [7:0]  gold_address   = gold__memories__addr_in[8*sram +: 8];
      wire [7:0]  mutant_address = mutant__memories__addr_in[8*sram +: 8];
      wire [63:0] gold_data      = gold__memories__wd_in[64*sram +: 64];
      wire [63:0] mutant_data    = mutant__memories__wd_in[64*sram +: 64];
      wire        gold_write     = gold_access[sram] && gold__memories__we_in[sram];
      wire        mutant_write   = mutant_access[sram] && mutant__memories__we_in[sram];

      assign gold__memories__rd_out[64*sram +: 64]   = gold_access_before[sram] ? shared_word[64*sram +: 64]
                                                                                : gold_word[64*sram +: 64];
      assign mutant__memories__rd_out[64*sram +: 64] = mutant_access_before[sram] ? shared_word[64*sram +: 64]
                                                                                  : mutant_word[64*sram +: 64];

      always @* begin
        if (slots_apart) begin
          assert (gold_write == mutant_write);
          assert (!gold_access[sram] || (mutant_access[sram] && gold_write == mutant_write
                                         && gold_address == mutant_address && gold_data == mutant_data));
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Outputs and flops
  // --------------------------------------------------------------------------

  always @* begin
    assert (outputs_equal);
    assert (registers_equal);
  end
