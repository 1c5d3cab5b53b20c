// ============================================================================
// weardec_regs_core.v : core-side counters, events and commands
// ============================================================================
module weardec_regs_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axil_rst_n,
    input  wire        ev_frame_done,
    input  wire        ev_fcs_fail,
    input  wire        ev_phr_error,
    input  wire        ev_rs_fail,
    input  wire        cfg_valid,
    input  wire [1:0]  cfg_rate,
    input  wire        cfg_code,
    input  wire [9:0]  cfg_length,
    input  wire        cfg_error,
    input  wire        core_busy,
    input  wire        bist_busy,
    input  wire        clear_toggle,
    input  wire        ack_toggle,
    output reg  [3:0]  event_pending,
    output reg  [15:0] frames,
    output reg  [15:0] fcs_fails,
    output reg  [15:0] phr_errors,
    output reg  [15:0] rs_fails,
    output reg  [16:0] last_phr,
    output reg  [2:0]  status
);

    // Toggle detector history. It follows the toggle on every edge and has
    // no reset, so a reset of either side alone never leaves an edge behind.
    reg clear_seen;
    reg ack_seen;

    always @(posedge clk) begin
        clear_seen <= clear_toggle;
        ack_seen <= ack_toggle;
    end

    // Commands are blocked while either synchronous reset is active.
    wire both_run = rst_n & axil_rst_n;
    wire count_clear = (clear_toggle ^ clear_seen) & both_run;
    wire event_ack = (ack_toggle ^ ack_seen) & both_run;

    // Event counters
    // FRAMES wraps, since firmware takes the difference of two reads. The
    // three error counters stop at 65,535 until a core reset or a clear.
    wire fcs_count = ev_fcs_fail & ~&fcs_fails;
    wire phr_count = ev_phr_error & ~&phr_errors;
    wire rs_count = ev_rs_fail & ~&rs_fails;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 16'd0;
            fcs_fails <= 16'd0;
            phr_errors <= 16'd0;
            rs_fails <= 16'd0;
        end else if (count_clear) begin
            frames <= 16'd0;
            fcs_fails <= 16'd0;
            phr_errors <= 16'd0;
            rs_fails <= 16'd0;
        end else begin
            frames <= frames + {15'd0, ev_frame_done};
            fcs_fails <= fcs_fails + {15'd0, fcs_count};
            phr_errors <= phr_errors + {15'd0, phr_count};
            rs_fails <= rs_fails + {15'd0, rs_count};
        end
    end

    // Sticky event levels
    // The register side takes a snapshot of event_pending on its own edge
    // and acknowledges it. That edge is the clk edge before the one that
    // sees the acknowledgement, so events taken on it are kept through the
    // clear and offered again.
    wire [3:0] events = {ev_rs_fail, ev_phr_error, ev_fcs_fail, ev_frame_done} & {4{axil_rst_n}};
    wire [3:0] pending_kept = event_ack ? events_last : event_pending;
    wire [3:0] pending_next = (events | pending_kept) & {4{axil_rst_n}};
    reg  [3:0] events_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_last <= 4'd0;
            event_pending <= 4'd0;
        end else begin
            events_last <= events;
            event_pending <= pending_next;
        end
    end

    // LAST_PHR and STATUS
    // COUNT_LIMIT follows the error counters one cycle late, so it falls
    // on the edge after the one that clears them.
    wire count_limit = &fcs_fails | &phr_errors | &rs_fails;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_phr <= 17'd0;
            status <= 3'd0;
        end else begin
            if (cfg_valid) begin
                last_phr <= {cfg_error, 3'd0, cfg_length, cfg_code, cfg_rate};
            end
            status <= {count_limit, bist_busy, core_busy};
        end
    end

endmodule
