// Header chain exit table

module chain_table #(
  parameter int LOW = 0,
  parameter int HIGH = 32
) (
  input  logic [31:0]       exact,
  input  logic [31:0]       correctable,
  input  logic [31:0]       next_in_beat,
  input  logic [31:0]       next_ahead_one,
  input  logic [31:0][4:0]  next_offset,
  input  logic [31:0][7:0]  sync_exit_in,
  input  logic [31:0][7:0]  presync_exit_in,
  input  logic [7:0]        hunt_exit_in,
  output logic [31:0][7:0]  sync_exit_out,
  output logic [31:0][7:0]  presync_exit_out,
  output logic [7:0]        hunt_exit_out
);

  // An exit is {state, near, place}, with state 0 for hunt, 1 for presync and 2 for sync.
  // Near means the header after the last one of the beat starts in the next beat, and
  // place is then its offset there. Otherwise place is the offset of the last header.
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  logic [31:0][7:0] sync_exit;
  logic [31:0][7:0] presync_exit;
  logic [32:0][7:0] hunt_exit;
  logic [31:0][7:0] accept_presync;
  logic [5:0]       leave;
  logic [7:0]       follow_sync;
  logic [7:0]       follow_presync;
  logic [7:0]       accept_sync;
  logic             clear;

  // Resolve offsets from the end of the beat backwards
  // A header moves the chain at least four bytes on, so every exit read here is already known.
  always_comb begin
    sync_exit = sync_exit_in;
    presync_exit = presync_exit_in;
    accept_presync = '0;
    hunt_exit = '0;
    hunt_exit[HIGH] = hunt_exit_in;
    for (int c = HIGH - 1; c >= LOW; c--) begin
      leave = next_ahead_one[c] ? {1'b1, next_offset[c]} : {1'b0, 5'(c)};
      follow_sync = '0;
      follow_presync = '0;
      for (int t = c + 4; t < 32; t++) begin
        follow_sync = follow_sync | (sync_exit[t] & {8{next_offset[c] == 5'(t)}});
        follow_presync = follow_presync | (presync_exit[t] & {8{next_offset[c] == 5'(t)}});
      end
      accept_sync = next_in_beat[c] ? follow_sync : {SYNC, leave};
      accept_presync[c] = next_in_beat[c] ? follow_presync : {PRESYNC, leave};

      // Take the first exact header from c on as a flat and-or
      // A chain of two-way selects here would put every offset of the part in series.
      clear = 1'b1;
      for (int f = c; f < HIGH; f++) begin
        hunt_exit[c] = hunt_exit[c] | (accept_presync[f] & {8{clear & exact[f]}});
        clear = clear & ~exact[f];
      end
      hunt_exit[c] = hunt_exit[c] | (hunt_exit_in & {8{clear}});

      sync_exit[c] = correctable[c] ? accept_sync : hunt_exit[c + 1];
      presync_exit[c] = exact[c] ? accept_sync : hunt_exit[c + 1];
    end
  end

  assign sync_exit_out = sync_exit;
  assign presync_exit_out = presync_exit;
  assign hunt_exit_out = hunt_exit[LOW];

endmodule
