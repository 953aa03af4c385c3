// -----------------------------------------------------------------------------
// xpic_output.sv : symbol output registers and skid buffer
// -----------------------------------------------------------------------------

module xpic_output
  import xpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   region_on,

  input  logic                   flt_valid,
  output logic                   flt_ready,
  input  logic                   flt_h_valid,
  input  logic [2*SYMBOL_W-1:0]  flt_h_data,
  input  logic                   flt_h_last,
  input  logic [15:0]            flt_h_tag,
  input  logic                   flt_v_valid,
  input  logic [2*SYMBOL_W-1:0]  flt_v_data,
  input  logic                   flt_v_last,
  input  logic [15:0]            flt_v_tag,

  output logic [2*SYMBOL_W-1:0]  sym_h_data,
  output logic                   sym_h_valid,
  output logic                   sym_h_last,
  output logic [15:0]            sym_h_tag,
  output logic [2*SYMBOL_W-1:0]  sym_v_data,
  output logic                   sym_v_valid,
  output logic                   sym_v_last,
  output logic [15:0]            sym_v_tag,
  input  logic                   sym_ready,

  output logic                   output_busy
);

  typedef struct packed {
    logic                  h_valid;
    logic                  h_last;
    logic [15:0]           h_tag;
    logic [2*SYMBOL_W-1:0] h_data;
    logic                  v_valid;
    logic                  v_last;
    logic [15:0]           v_tag;
    logic [2*SYMBOL_W-1:0] v_data;
  } beat_t;

  beat_t incoming;
  beat_t main_beat;
  beat_t skid_beat;
  logic  main_full;
  logic  skid_full;
  logic  accept;
  logic  sent;

  assign incoming = '{
    h_valid: flt_h_valid,
    h_last:  flt_h_last,
    h_tag:   flt_h_tag,
    h_data:  flt_h_data,
    v_valid: flt_v_valid,
    v_last:  flt_v_last,
    v_tag:   flt_v_tag,
    v_data:  flt_v_data
  };

  // handshakes
  // The ready toward the filter comes from a register, so sym_ready reaches
  // only the enables of the two beat registers.
  assign flt_ready = region_on && !skid_full;
  assign accept    = flt_valid && flt_ready;
  assign sent      = main_full && sym_ready;

  // beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_full <= 1'b0;
      skid_full <= 1'b0;
      main_beat <= '0;
      skid_beat <= '0;
    end else begin
      if (!main_full || sent) begin
        main_full <= skid_full || accept;
        if (skid_full) begin
          main_beat <= skid_beat;
        end else if (accept) begin
          main_beat <= incoming;
        end
        skid_full <= 1'b0;
      end else if (accept) begin
        skid_full <= 1'b1;
        skid_beat <= incoming;
      end
    end
  end

  assign sym_h_valid = main_full && main_beat.h_valid;
  assign sym_h_data  = main_beat.h_data;
  assign sym_h_last  = main_beat.h_last;
  assign sym_h_tag   = main_beat.h_tag;
  assign sym_v_valid = main_full && main_beat.v_valid;
  assign sym_v_data  = main_beat.v_data;
  assign sym_v_last  = main_beat.v_last;
  assign sym_v_tag   = main_beat.v_tag;

  // The skid register fills only behind a full main register.
  assign output_busy = main_full;

endmodule
