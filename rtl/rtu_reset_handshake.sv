module rtu_reset_handshake #(
  parameter bit LEADER = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic [1:0] remote_phase,
  input  logic       ready,
  output logic [1:0] phase,
  output logic       running,
  output logic       clear
);

  localparam logic [1:0] PHASE_RUN = 2'b00;
  localparam logic [1:0] PHASE_STOP = 2'b01;
  localparam logic [1:0] PHASE_CLEAR = 2'b11;
  localparam logic [1:0] PHASE_GO = 2'b10;

  logic [1:0] remote_seen;
  logic [1:0] phase_next;

  rtu_sync #(
    .WIDTH (2)
  ) u_remote_phase_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .async_in  (remote_phase),
    .sync_out  (remote_seen)
  );

  // The core side leads each round and the fabric side follows it; after a fabric reset in an open round,
  // the fabric side can step on that round's phases still held in its synchroniser.
  always_comb begin
    phase_next = phase;
    if (LEADER) begin
      case (phase)
        PHASE_RUN: begin
          if (remote_seen == PHASE_STOP || remote_seen == PHASE_CLEAR) begin
            phase_next = PHASE_STOP;
          end
        end
        PHASE_STOP: begin
          if (remote_seen == PHASE_STOP) begin
            phase_next = PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          if (remote_seen == PHASE_CLEAR && ready) begin
            phase_next = PHASE_GO;
          end
        end
        default: begin
          if (remote_seen == PHASE_GO) begin
            phase_next = PHASE_RUN;
          end else if (remote_seen == PHASE_STOP) begin
            // a follower reset after its CLEAR has to see CLEAR once more
            phase_next = PHASE_CLEAR;
          end
        end
      endcase
    end else begin
      case (phase)
        PHASE_RUN: begin
          if (remote_seen != PHASE_RUN) begin
            phase_next = PHASE_STOP;
          end
        end
        PHASE_STOP: begin
          // after a reset of this side the leader's GO seen here can be left over from the round before
          if (remote_seen == PHASE_CLEAR && ready) begin
            phase_next = PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          if (remote_seen == PHASE_STOP) begin
            phase_next = PHASE_STOP;
          end else if (remote_seen == PHASE_GO) begin
            phase_next = PHASE_GO;
          end
        end
        default: begin
          if (remote_seen == PHASE_RUN) begin
            phase_next = PHASE_RUN;
          end else if (remote_seen == PHASE_STOP || remote_seen == PHASE_CLEAR) begin
            phase_next = PHASE_CLEAR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_STOP;
    end else begin
      phase <= phase_next;
    end
  end

  // pointers clear only while the other side is known to have stopped
  if (LEADER) begin : g_leader
    assign running = rst_n & (phase == PHASE_RUN);
    assign clear = rst_n & (((phase == PHASE_STOP) & (remote_seen == PHASE_STOP)) | (phase == PHASE_CLEAR));
  end else begin : g_follower
    assign running = rst_n & (phase == PHASE_RUN) & (remote_seen == PHASE_RUN);
    assign clear = rst_n & (phase == PHASE_STOP) & (remote_seen != PHASE_RUN);
  end

endmodule
