// Turmeric-IDR reference model: segmentation, trellis decode and realignment
package idr_model_pkg;
  import idr_pkg::*;

  typedef struct {
    int track;
    int tag;
    bit erased;
    byte unsigned data[$];
    bit erase[$];
    int slips;
  } idr_segment_t;

  class idr_model;

    int seg_blocks = 15, sync_blocks = 1, weak_conf = 2, weak_count = 3, ins_penalty = 6, del_penalty = 6;
    bit known_enable[16];
    int known_start[16];
    int known_len[16];
    bit [31:0] known_value[16];

    idr_segment_t expected[$];
    int slips[8];
    int erased[8];
    bit status_out_of_window, status_no_path, status_length_saturated;

    function new();
      reset();
    endfunction

    function void reset();
    endfunction

    function void beat(int track, logic [31:0] soft_values, bit mark, int mark_pos);
    endfunction

    function void decode(input bit [3:0] received[$], input int length, output bit found,
                         output bit bits[$], output int drift[$], output int branch[$]);
      found = 0;
      bits.delete();
      drift.delete();
      branch.delete();
    endfunction

  endclass

endpackage
