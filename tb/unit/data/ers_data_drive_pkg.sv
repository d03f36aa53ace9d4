package ers_data_drive_pkg;

  import ers_pkg::*;

  // link doubles
  logic [LINKS-1:0] beat_valid;
  logic [LINKS-1:0][BEAT_W-1:0] beat_data;
  logic [LINKS-1:0] link_reset;

  // scheduler double
  logic [8:0] ins_link;
  logic rel_valid;
  logic [3:0] rel_bank;
  logic [ROW_W-1:0] rel_row;
  logic [CONN_W-1:0] rel_conn;
  logic [SEQ_W-1:0] rel_seq;
  logic [PLANE_W-1:0] rel_plane;
  logic su_valid;
  logic [3:0] su_bank;
  logic [ROW_W-1:0] su_row;
  logic [1:0] su_op;
  logic acq_valid;
  logic [CONN_W-1:0] acq_conn;
  logic deref_valid;
  logic [NQ_W-1:0] deref_idx;
  logic upd_valid;
  logic [NQ_W-1:0] upd_idx;
  logic [SEQ_W-1:0] upd_expected;

  // ring double
  logic cfg_enable;
  logic treq_valid;
  logic treq_write;
  logic [CONN_W-1:0] treq_conn;
  logic [ENTRY_W-1:0] treq_wdata;

endpackage
