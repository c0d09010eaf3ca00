package mec_pkg;

  // sizing
  localparam int CONNECTIVITY = 4;
  localparam int BEAMS = 256;
  localparam int PLANES = 3;
  localparam int RETURN_WIDTH = 40;
  localparam int LABEL_WIDTH = 9;
  localparam int LABELS = 512;
  localparam int COLUMN_WIDTH = 12;
  localparam int CAUSAL_NEIGHBOURS = 4;
  localparam int SKID_DEPTH = 16;
  localparam int MACROS = 10;

  localparam logic [LABEL_WIDTH-1:0] LABEL_NONE = 9'd511;

  // class codes
  typedef logic [1:0] class_t;
  localparam class_t CLASS_SURFACE = 2'd0;
  localparam class_t CLASS_VEGETATION = 2'd1;
  localparam class_t CLASS_RAIN = 2'd2;
  localparam class_t CLASS_NONE = 2'd3;

  // classifier features
  localparam logic [1:0] FEATURE_SUPPORT = 2'd0;
  localparam logic [1:0] FEATURE_MULTIPLICITY = 2'd1;
  localparam logic [1:0] FEATURE_RATIO = 2'd2;
  localparam logic [1:0] FEATURE_PULSE = 2'd3;

  typedef logic [LABEL_WIDTH-1:0] label_t;

  // cluster bank of a label, the parity of its bits, at word label[8:1]; labels that differ only in bit 0
  // share the word address and lie in different banks
  function automatic logic label_bank(label_t label);
    return ^label;
  endfunction

  typedef struct packed {
    logic [3:0] flags;
    logic [7:0] pulse_width;
    logic [11:0] intensity;
    logic [15:0] range;
  } return_t;

  localparam int FLAG_VALID = 0;
  localparam int FLAG_SATURATED = 1;

  typedef struct packed {
    logic [15:0] gate_base;
    logic [11:0] gate_slope;
    logic [6:0][1:0] node_feature;
    logic [6:0][11:0] node_threshold;
    logic [7:0][1:0] leaf_class;
  } config_t;

  // front to labeler, one centre beam
  typedef struct packed {
    logic config_set;
    logic frame_first;
    logic frame_last;
    logic [COLUMN_WIDTH-1:0] column;
    logic [7:0] beam;
    return_t [PLANES-1:0] data;
    class_t [PLANES-1:0] class_code;
    logic [PLANES-1:0][4:0] support;
    logic [PLANES-1:0][3*CAUSAL_NEIGHBOURS-1:0] link;
  } beam_t;

  // labeler to back end
  typedef struct packed {
    beam_t beam;
    label_t [PLANES-1:0] label;
  } labeled_t;

  typedef struct packed {
    label_t winner;
    label_t loser;
  } union_t;

  typedef struct packed {
    logic [23:0] intensity_sum;
    logic [15:0] range_max;
    logic [15:0] range_min;
    logic [11:0] column_last;
    logic [11:0] column_first;
    logic [7:0] beam_max;
    logic [7:0] beam_min;
    logic [15:0] vegetation_count;
    logic [15:0] surface_count;
  } record_t;

  // record stream kinds
  localparam logic [1:0] RECORD_CLOSE = 2'd0;
  localparam logic [1:0] RECORD_MERGE = 2'd1;

  // broadcast from the memory test controller to every collar
  typedef struct packed {
    logic active;
    logic clear;
    logic write;
    logic read;
    logic [7:0] address;
    logic value;
    logic checkerboard;
    logic masked;
  } bist_op_t;

  // macro index in the test status
  localparam int MACRO_PLANE_0 = 0;
  localparam int MACRO_LABEL_0 = 4;
  localparam int MACRO_TABLE_0 = 6;
  localparam int MACRO_BANK_0 = 8;

endpackage
