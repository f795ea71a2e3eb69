// Shortcut engine top level

module shortcut_engine #(
  parameter int HEADER_PROCESSORS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // MAC streams
  input  logic [3:0]   mac_valid,
  input  logic [3:0]   mac_sop,
  input  logic [3:0]   mac_eop,
  input  logic [3:0]   mac_error,
  input  logic [255:0] mac_data,
  input  logic [11:0]  mac_empty,
  output logic [3:0]   mac_ready,

  // SAR streams
  output logic [3:0]   sar_valid,
  output logic [3:0]   sar_sop,
  output logic [3:0]   sar_eop,
  output logic [3:0]   sar_error,
  output logic [255:0] sar_data,
  output logic [11:0]  sar_empty,
  output logic [127:0] sar_descriptor,
  input  logic [3:0]   sar_ready,

  // Control stream
  input  logic         ctrl_in_valid,
  input  logic         ctrl_in_last,
  input  logic [31:0]  ctrl_in_data,
  output logic         ctrl_in_ready,
  output logic         ctrl_out_valid,
  output logic         ctrl_out_last,
  output logic [31:0]  ctrl_out_data,
  input  logic         ctrl_out_ready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import sce_pkg::*;

  localparam int PROCESSORS = HEADER_PROCESSORS;

  logic reset_n;

  // Lookup requests, header processors to lookup engine
  logic [PROCESSORS-1:0] lookup_request_valid;
  lookup_request_t       lookup_request [PROCESSORS];
  logic [PROCESSORS-1:0] lookup_request_ready;

  // Decisions, ordering controller to header processors
  logic                  decision_valid;
  decision_t             decision;

  // Egress order FIFOs
  logic [UPLINKS-1:0]    order_push;
  order_entry_t          order_entry [UPLINKS];
  logic [UPLINKS-1:0]    order_almost_full;
  logic [UPLINKS-1:0]    marker_done;
  logic [4:0]            marker_entry [UPLINKS];

  // Hold-buffer descriptor pool
  logic                  descriptor_available;
  logic [5:0]            descriptor_free;
  logic                  descriptor_take;
  logic                  descriptor_link;
  logic [5:0]            descriptor_link_tail;
  logic [5:0]            descriptor_link_next;

  // Event counts for the control unit
  logic [PORTS-1:0]      count_frame_in;
  logic [PORTS-1:0]      count_error_frame;
  logic [UPLINKS-1:0]    count_frame_out;
  logic                  count_bank_overflow;

  logic                  tables_ready;

  // Reset release
  reset_synchronizer reset_sync (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .synchronized_reset_n(reset_n)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

  // ---- Datapath units: mac_ingress, frame_dispatcher, header_processor, egress_scheduler, hold_buffer ----

  // ---- End of datapath units ----

  // ---- Control-path units: lookup_engine, ordering_controller, control_unit ----

  // ---- End of control-path units ----

endmodule
