// Shortcut engine shared types

package sce_pkg;

  // Sizes
  localparam int PORTS = 4;
  localparam int UPLINKS = 4;
  localparam int FLUSH_ENTRIES = 24;
  localparam int DESCRIPTORS = 64;
  localparam int MAX_HEADER_PROCESSORS = 10;

  // Decision actions
  typedef enum logic [1:0] {
    ACTION_FORWARD = 2'd0,
    ACTION_HOLD = 2'd1,
    ACTION_DROP = 2'd2
  } action_t;

  // Order FIFO entry kinds
  typedef enum logic [1:0] {
    ORDER_FRAME = 2'd0,
    ORDER_RELEASE = 2'd1,
    ORDER_MARKER = 2'd2
  } order_kind_t;

  // Virtual channel fields from the VC table
  typedef struct packed {
    logic [11:0] vpi;
    logic [15:0] vci;
    logic [1:0] encapsulation;
    logic [15:0] lec_id;
    logic [1:0] uplink;
  } vc_entry_t;

  // Lookup request from a header processor
  typedef struct packed {
    logic [1:0] port;
    logic [47:0] dmac;
    logic group_address;
    logic ipv4;
    logic [31:0] ipv4_destination;
    logic [7:0] learp_index;
    logic [7:0] shortcut_index;
  } lookup_request_t;

  // Decision broadcast to the header processors
  typedef struct packed {
    logic [3:0] processor;
    action_t action;
    logic [5:0] descriptor;
    vc_entry_t vc;
  } decision_t;

  // Entry of an egress order FIFO
  typedef struct packed {
    order_kind_t kind;
    logic [3:0] processor;
    logic [5:0] head;
    logic [5:0] count;
    logic [31:0] sar_descriptor;
    logic [4:0] flush_entry;
  } order_entry_t;

endpackage
