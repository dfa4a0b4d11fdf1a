// Tile state between two resets

class reset_epoch;
  int fall;
  int rise;
  bit sample_reset;
  bit processing_reset;
  int first_strobe;
  int origin;
  bit resolved;
  int first_accepted;
  pending_entry delay_queue[$];
  pending_entry page_queue[$];
  int delay_active[CHANNELS];
  int page_active[CHANNELS];
  int blocks_done;

  function new(int fall_edge, bit sample, bit processing);
    fall = fall_edge;
    rise = -1;
    sample_reset = sample;
    processing_reset = processing;
    first_strobe = -1;
    origin = -1;
    resolved = 1'b0;
    first_accepted = -1;
    blocks_done = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      delay_active[c] = 0;
      page_active[c] = 0;
    end
  endfunction

  function int block_start(int block);
    return origin + BLOCK * block;
  endfunction
endclass
