// ----------------------------------------------------------------------------
// scheduler.sv
// Timestamp merge, fetch issue and plane readout control
// ----------------------------------------------------------------------------

module scheduler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         port_enable,
    input  logic         bist_clear,

    input  logic [3:0]   chan_en,
    input  logic [79:0]  seg_count,
    input  logic         config_load,

    input  logic [3:0]   head_valid,
    input  logic [255:0] head_data,
    output logic [3:0]   head_pop,

    output logic         fetch_valid,
    input  logic         fetch_ready,
    output logic [31:0]  fetch_data,

    output logic         seg_valid,
    output logic [1:0]   seg_decim,
    output logic         seg_quarter,
    output logic [1:0]   seg_plane,
    output logic [2:0]   seg_template,
    input  logic         seg_done,

    input  logic         datapath_idle,

    output logic         readout_start,
    output logic [2:0]   readout_plane,
    input  logic         readout_done,
    input  logic         readout_busy,

    input  logic         command_valid,
    input  logic         command_incoming,
    input  logic [2:0]   command_plane,
    output logic         command_done,

    input  logic         tmpl_write_pending,
    input  logic         tmpl_write_incoming,
    input  logic [2:0]   tmpl_write_template,
    output logic         tmpl_write_allowed,

    output logic         idle
);

    localparam logic [1:0] StateIssue = 2'd0;
    localparam logic [1:0] StateDrain = 2'd1;
    localparam logic [1:0] StateRead  = 2'd2;

    logic [1:0] state;
    logic       issue;

    // ------------------------------------------------------------------------
    // Head fields
    // ------------------------------------------------------------------------

    logic [47:0] timestamp [4];
    logic [1:0]  head_decim [4];
    logic        head_quarter [4];
    logic [1:0]  head_plane [4];
    logic [2:0]  head_template [4];
    logic [4:0]  head_tag [4];
    logic        head_last [4];

    for (genvar c = 0; c < 4; c++) begin : g_field
        assign timestamp[c]     = head_data[64*c +: 48];
        assign head_decim[c]    = head_data[64*c + 50 +: 2];
        assign head_quarter[c]  = head_data[64*c + 52];
        assign head_plane[c]    = head_data[64*c + 53 +: 2];
        assign head_template[c] = head_data[64*c + 55 +: 3];
        assign head_tag[c]      = head_data[64*c + 58 +: 5];
        assign head_last[c]     = head_data[64*c + 63];
    end

    // ------------------------------------------------------------------------
    // Pairwise timestamp compare
    // ------------------------------------------------------------------------

    // The six 48-bit compares take a cycle of their own. A head compares as
    // fresh only once it has been valid for a full cycle, so a refilled head
    // is never judged on the compare of the word it replaced.
    logic [5:0] earlier;
    logic [3:0] head_settled;
    logic [3:0] fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            earlier      <= 6'd0;
            head_settled <= 4'd0;
        end else begin
            earlier[0]   <= timestamp[1] < timestamp[0];
            earlier[1]   <= timestamp[2] < timestamp[0];
            earlier[2]   <= timestamp[3] < timestamp[0];
            earlier[3]   <= timestamp[2] < timestamp[1];
            earlier[4]   <= timestamp[3] < timestamp[1];
            earlier[5]   <= timestamp[3] < timestamp[2];
            head_settled <= head_valid;
        end
    end

    assign fresh = head_valid & head_settled;

    // ------------------------------------------------------------------------
    // Winner among eligible channels
    // ------------------------------------------------------------------------

    logic [3:0] channel_open;
    logic [3:0] eligible;
    logic [3:0] winner;
    logic       heads_ready;

    assign eligible = chan_en & channel_open;

    // Equal timestamps go to the lower channel
    assign winner[0] = eligible[0]
                     & (~eligible[1] | ~earlier[0])
                     & (~eligible[2] | ~earlier[1])
                     & (~eligible[3] | ~earlier[2]);
    assign winner[1] = eligible[1]
                     & (~eligible[0] | earlier[0])
                     & (~eligible[2] | ~earlier[3])
                     & (~eligible[3] | ~earlier[4]);
    assign winner[2] = eligible[2]
                     & (~eligible[0] | earlier[1])
                     & (~eligible[1] | earlier[3])
                     & (~eligible[3] | ~earlier[5]);
    assign winner[3] = eligible[3]
                     & (~eligible[0] | earlier[2])
                     & (~eligible[1] | earlier[4])
                     & (~eligible[2] | earlier[5]);

    assign heads_ready = (|eligible) & (&(~eligible | fresh));

    logic [1:0] win_channel;
    logic [1:0] win_decim;
    logic       win_quarter;
    logic [1:0] win_plane;
    logic [2:0] win_template;
    logic [4:0] win_tag;
    logic       win_last;
    logic [2:0] win_plane_index;

    always_comb begin
        win_decim    = 2'd0;
        win_quarter  = 1'b0;
        win_plane    = 2'd0;
        win_template = 3'd0;
        win_tag      = 5'd0;
        win_last     = 1'b0;
        for (int c = 0; c < 4; c++) begin
            win_decim    = win_decim    | ({2{winner[c]}} & head_decim[c]);
            win_quarter  = win_quarter  | (winner[c] & head_quarter[c]);
            win_plane    = win_plane    | ({2{winner[c]}} & head_plane[c]);
            win_template = win_template | ({3{winner[c]}} & head_template[c]);
            win_tag      = win_tag      | ({5{winner[c]}} & head_tag[c]);
            win_last     = win_last     | (winner[c] & head_last[c]);
        end
    end

    assign win_channel     = {winner[3] | winner[2], winner[3] | winner[1]};
    assign win_plane_index = win_quarter ? {1'b0, win_plane} : 3'd4;

    // ------------------------------------------------------------------------
    // Open channels
    // ------------------------------------------------------------------------

    // The issue that closes the last open enabled channel reopens all four
    // at the same edge. A reopen one cycle later would let an enable that
    // lands in between start a new acquisition with the others still closed.
    logic closes_last;

    assign closes_last = issue & win_last & ~(|(eligible & ~winner));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_open <= 4'b1111;
        end else if (bist_clear || closes_last || !(|eligible)) begin
            channel_open <= 4'b1111;
        end else if (issue && win_last) begin
            channel_open <= channel_open & ~winner;
        end
    end

    // ------------------------------------------------------------------------
    // Issued counts
    // ------------------------------------------------------------------------

    logic [4:0]  plane_empty;
    logic [4:0]  plane_full;
    logic        clear_served;

    assign clear_served = (state == StateRead) & readout_done;

    for (genvar p = 0; p < 5; p++) begin : g_plane
        logic        count_clk;
        logic        count_load;
        logic        count_clear;
        logic [15:0] limit;
        logic [15:0] count;

        assign limit       = seg_count[16*p +: 16];
        assign count_clear = bist_clear | (clear_served & (readout_plane == 3'(p)));
        assign count_load  = count_clear | (issue & (win_plane_index == 3'(p)));

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (count_load),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        // Saturates so that a plane left to host commands never wraps back to empty
        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 16'd0;
            end else begin
                count <= count_clear ? 16'd0 : count + {15'd0, ~(&count)};
            end
        end

        // A count lowered below the segments already issued closes the plane
        // on its next segment
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                plane_full[p] <= 1'b0;
            end else begin
                plane_full[p] <= (limit != 16'd0) & ({1'b0, count} + 17'd1 >= {1'b0, limit});
            end
        end

        assign plane_empty[p] = (count == 16'd0);
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic       last_quarter;
    logic       pipeline_empty;
    logic [3:0] fifo_valid;
    logic       fifo_full;
    logic       other_kind_empty;
    logic       quarter_hold;
    logic       template_hold;
    logic       command_waiting;
    logic       command_served;
    logic       closing;

    assign other_kind_empty = win_quarter ? plane_empty[4] : (&plane_empty[3:0]);
    assign quarter_hold     = (win_quarter != last_quarter) & ~(pipeline_empty & other_kind_empty);
    assign template_hold    = (tmpl_write_pending & (win_template == tmpl_write_template)) | tmpl_write_incoming;
    assign command_waiting  = command_valid & ~command_served;
    assign closing          = plane_full[win_plane_index];

    // The full flags lag the counts and limits by a cycle. Issues are two
    // cycles apart through the fetch register, and the cycle after a clear
    // or a configuration load is skipped, so that no issue decision takes a
    // full flag older than the counts and limits in force.
    logic counts_settling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts_settling <= 1'b0;
        end else begin
            counts_settling <= clear_served | bist_clear | config_load;
        end
    end

    assign issue = port_enable
                 & (state == StateIssue)
                 & ~counts_settling
                 & ~command_waiting
                 & ~command_incoming
                 & heads_ready
                 & ~fetch_valid
                 & ~fifo_full
                 & ~quarter_hold
                 & ~template_hold;

    assign head_pop = winner & {4{issue}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_quarter <= 1'b0;
        end else if (bist_clear) begin
            last_quarter <= 1'b0;
        end else if (issue) begin
            last_quarter <= win_quarter;
        end
    end

    // ------------------------------------------------------------------------
    // Fetch register
    // ------------------------------------------------------------------------

    logic [4:0] fetch_tag;
    logic [1:0] fetch_channel;
    logic [1:0] fetch_decim;
    logic [3:0] fetch_beats;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid   <= 1'b0;
            fetch_tag     <= 5'd0;
            fetch_channel <= 2'd0;
            fetch_decim   <= 2'd0;
            fetch_beats   <= 4'd0;
        end else if (bist_clear) begin
            fetch_valid   <= 1'b0;
        end else if (issue) begin
            fetch_valid   <= 1'b1;
            fetch_tag     <= win_tag;
            fetch_channel <= win_channel;
            fetch_decim   <= win_decim;
            fetch_beats   <= 4'b0001 << win_decim;
        end else if (fetch_ready) begin
            fetch_valid   <= 1'b0;
        end
    end

    // Beats are 32 << decim, held one-hot on bits 17:14
    assign fetch_data = {14'd0, fetch_beats, 5'd0, fetch_decim, fetch_channel, fetch_tag};

    // ------------------------------------------------------------------------
    // In-flight segment FIFO
    // ------------------------------------------------------------------------

    logic [1:0] fifo_write_pointer;
    logic [1:0] fifo_read_pointer;
    logic [7:0] fifo_entry [4];
    logic [3:0] fifo_uses_template;
    logic       fifo_pop;

    assign fifo_full = fifo_valid[fifo_write_pointer];
    assign fifo_pop  = seg_done & seg_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_valid         <= 4'd0;
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer  <= 2'd0;
        end else if (bist_clear) begin
            fifo_valid         <= 4'd0;
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer  <= 2'd0;
        end else begin
            if (issue) begin
                fifo_valid[fifo_write_pointer] <= 1'b1;
            end
            if (fifo_pop) begin
                fifo_valid[fifo_read_pointer] <= 1'b0;
            end
            fifo_write_pointer <= fifo_write_pointer + 2'(issue);
            fifo_read_pointer  <= fifo_read_pointer + 2'(fifo_pop);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_fifo
        logic [7:0] entry;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= 8'd0;
            end else if (issue && fifo_write_pointer == 2'(i)) begin
                entry <= {win_template, win_plane, win_quarter, win_decim};
            end
        end

        assign fifo_entry[i]         = entry;
        assign fifo_uses_template[i] = fifo_valid[i] & (entry[7:5] == tmpl_write_template);
    end

    assign seg_valid    = fifo_valid[fifo_read_pointer];
    assign seg_decim    = fifo_entry[fifo_read_pointer][1:0];
    assign seg_quarter  = fifo_entry[fifo_read_pointer][2];
    assign seg_plane    = fifo_entry[fifo_read_pointer][4:3];
    assign seg_template = fifo_entry[fifo_read_pointer][7:5];

    // A posted template word is written once no segment in flight reads that template
    assign tmpl_write_allowed = tmpl_write_pending & port_enable & ~(|fifo_uses_template);

    // ------------------------------------------------------------------------
    // Plane readout
    // ------------------------------------------------------------------------

    // The lanes pop a segment from the FIFO as they start it. The datapath
    // idle is therefore taken unflopped, because a flopped copy would read
    // empty in the cycle in which a segment moves from the FIFO to the lanes.
    assign pipeline_empty = ~(|fifo_valid) & ~fetch_valid & datapath_idle;

    logic serve_command;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= StateIssue;
            readout_plane <= 3'd0;
            serve_command <= 1'b0;
            readout_start <= 1'b0;
            command_done  <= 1'b0;
        end else begin
            readout_start <= 1'b0;
            command_done  <= 1'b0;
            case (state)
                StateIssue: begin
                    // A plane closed by this issue is read before any command
                    if (issue && closing) begin
                        state         <= StateDrain;
                        readout_plane <= win_plane_index;
                        serve_command <= 1'b0;
                    end else if (port_enable && command_waiting) begin
                        state         <= StateDrain;
                        readout_plane <= command_plane;
                        serve_command <= 1'b1;
                    end
                end
                StateDrain: begin
                    if (pipeline_empty) begin
                        state         <= StateRead;
                        readout_start <= 1'b1;
                    end
                end
                default: begin
                    if (readout_done) begin
                        state        <= StateIssue;
                        command_done <= serve_command;
                    end
                end
            endcase
        end
    end

    // Blocks a second service of a command whose valid is still high after its done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_served <= 1'b0;
        end else begin
            command_served <= command_valid & (command_served | (clear_served & serve_command));
        end
    end

    assign idle = (state == StateIssue)
                & ~command_waiting
                & ~(|fifo_valid)
                & ~fetch_valid
                & ~readout_busy;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The disable on the asynchronous reset reads as a synchronous use to
    // the linter.
    // verilator lint_off SYNCASYNCNET
    default disable iff (!rst_n);

    assert property (@(posedge clk) (winner & (winner - 4'd1)) == 4'd0);
    assert property (@(posedge clk) !issue || (head_valid & winner) != 4'd0);
    assert property (@(posedge clk) !seg_done || seg_valid);
    assert property (@(posedge clk) !readout_done || state == StateRead);
    // verilator lint_on SYNCASYNCNET

endmodule
