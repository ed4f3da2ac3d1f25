// ----------------------------------------------------------------------------
// wrangel_ras_model.sv
// Transaction-level reference model of the rasterizer
// ----------------------------------------------------------------------------

package wrangel_ras_model_pkg;

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------

    localparam int FULL_PLANE   = 4;
    localparam int PLANES       = 5;
    localparam int RING_DEPTH   = 128;
    localparam int COUNT_MAX    = 32767;

    typedef struct packed {
        logic        last;
        logic [4:0]  tag;
        logic [2:0]  template_id;
        logic [1:0]  plane;
        logic        quarter;
        logic [1:0]  decim;
        logic [1:0]  channel;
        logic [47:0] timestamp;
    } descriptor_t;

    typedef enum int {
        ISSUE,
        WAIT_EMPTY,
        WAIT_NONE,
        WAIT_MIX
    } verdict_t;

    function automatic int beats_of(logic [1:0] decim);
        return 32 << decim;
    endfunction

    function automatic int samples_of(logic [1:0] decim);
        return 128 << decim;
    endfunction

    function automatic int plane_of(descriptor_t d);
        return d.quarter ? int'(d.plane) : FULL_PLANE;
    endfunction

    function automatic int words_of(int plane);
        return (plane == FULL_PLANE) ? 4096 : 1024;
    endfunction

    function automatic logic [31:0] fetch_word(descriptor_t d);
        logic [8:0] beats;
        beats = 9'(beats_of(d.decim));
        return {14'd0, beats, d.decim, d.channel, d.tag};
    endfunction

    function automatic string describe(descriptor_t d);
        return $sformatf("ch%0d ts=%0d decim=%0d plane=%0d tmpl=%0d tag=%0d%s",
                         d.channel, d.timestamp, d.decim, plane_of(d),
                         d.template_id, d.tag, d.last ? " last" : "");
    endfunction

    // ------------------------------------------------------------------------
    // Issued segment and its samples
    // ------------------------------------------------------------------------

    class segment;
        descriptor_t  desc;
        byte unsigned samples [$];
        int           next_beat;

        function new(descriptor_t d);
            desc      = d;
            next_beat = 0;
        endfunction

        function logic [31:0] beat(int b);
            return {samples[4*b+3], samples[4*b+2], samples[4*b+1], samples[4*b]};
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Scheduler, templates and raster
    // ------------------------------------------------------------------------

    class ras_model;

        descriptor_t ring [4][$];
        logic [3:0]  chan_en;
        logic [3:0]  open_mask;
        int unsigned seg_count [PLANES];
        int unsigned issued    [PLANES];
        bit          kind_valid;
        bit          kind_quarter;
        int          close_pending;
        logic [63:0] templates [256];
        logic [15:0] raster [128][128];

        function new();
            foreach (templates[i]) templates[i] = '0;
            reset_core();
        endfunction

        // core reset: queues, counts and raster cleared, configuration at reset
        function void reset_core();
            foreach (ring[c]) ring[c].delete();
            chan_en       = '0;
            open_mask     = 4'hF;
            foreach (seg_count[p]) seg_count[p] = 0;
            foreach (issued[p]) issued[p] = 0;
            kind_valid    = 0;
            kind_quarter  = 0;
            close_pending = -1;
            clear_raster();
        endfunction

        // end of a memory BIST run: configuration kept, templates zero
        function void bist_end();
            foreach (ring[c]) ring[c].delete();
            open_mask     = 4'hF;
            foreach (issued[p]) issued[p] = 0;
            kind_valid    = 0;
            close_pending = -1;
            foreach (templates[i]) templates[i] = '0;
            clear_raster();
        endfunction

        function void clear_raster();
            foreach (raster[c, r]) raster[c][r] = '0;
        endfunction

        function void apply_config(logic [3:0] enables, int unsigned counts [PLANES]);
            chan_en = enables;
            foreach (seg_count[p]) seg_count[p] = counts[p];
            reopen();
        endfunction

        function void write_template(int addr, logic [63:0] data);
            templates[addr] = data;
        endfunction

        function int queued(int channel);
            return ring[channel].size();
        endfunction

        function int queued_total();
            int total = 0;
            foreach (ring[c]) total += ring[c].size();
            return total;
        endfunction

        // a ring of 128 stands behind the head register
        function bit push(descriptor_t d);
            if (ring[d.channel].size() >= RING_DEPTH + 1) return 0;
            ring[d.channel].push_back(d);
            return 1;
        endfunction

        // Every channel opens again once no enabled channel is open, at the
        // closing issue itself or at the CHAN_EN change
        function void reopen();
            if ((chan_en & open_mask) == 4'h0) open_mask = 4'hF;
        endfunction

        // next issue under the current state; mix_planes names what holds it
        function verdict_t predict(output descriptor_t next, output logic [4:0] mix_planes);
            int best;
            next       = '0;
            mix_planes = '0;
            reopen();
            for (int c = 0; c < 4; c++) begin
                if (chan_en[c] && open_mask[c] && ring[c].size() == 0) return WAIT_EMPTY;
            end

            best = -1;
            for (int c = 0; c < 4; c++) begin
                if (!(chan_en[c] && open_mask[c])) continue;
                if (best < 0 || ring[c][0].timestamp < ring[best][0].timestamp) best = c;
            end
            if (best < 0) return WAIT_NONE;
            next = ring[best][0];

            // quarter and full kinds never hold contents together
            if (kind_valid && next.quarter != kind_quarter) begin
                if (next.quarter) begin
                    if (issued[FULL_PLANE] != 0) mix_planes[FULL_PLANE] = 1'b1;
                end else begin
                    for (int p = 0; p < 4; p++)
                        if (issued[p] != 0) mix_planes[p] = 1'b1;
                end
                if (mix_planes != '0) return WAIT_MIX;
            end
            return ISSUE;
        endfunction

        function void issue(descriptor_t d);
            int p;
            void'(ring[d.channel].pop_front());
            if (d.last) open_mask[d.channel] = 1'b0;
            reopen();
            kind_valid   = 1;
            kind_quarter = d.quarter;
            p = plane_of(d);
            issued[p]++;
            if (seg_count[p] != 0 && issued[p] == seg_count[p]) close_pending = p;
        endfunction

        // hits of one segment against the template words it was issued with
        function void render(descriptor_t d, logic [63:0] tmpl [32], byte unsigned samples [$]);
            int          col;
            int          row;
            int          lane;
            logic [7:0]  value;
            logic [7:0]  lower;
            logic [7:0]  upper;
            logic [14:0] count;
            bit          flag;
            for (int s = 0; s < samples.size(); s++) begin
                col   = s >> d.decim;
                value = samples[s];
                row   = d.quarter ? int'({d.plane, value[7:3]}) : int'(value[7:1]);
                lane  = col & 3;
                lower = tmpl[col >> 2][16*lane +: 8];
                upper = tmpl[col >> 2][16*lane + 8 +: 8];
                flag  = (value < lower) || (value > upper);
                count = raster[col][row][14:0];
                if (count != 15'(COUNT_MAX)) count++;
                raster[col][row] = {raster[col][row][15] | flag, count};
            end
        endfunction

        function void template_block(int template_id, output logic [63:0] tmpl [32]);
            for (int w = 0; w < 32; w++) tmpl[w] = templates[template_id*32 + w];
        endfunction

        // column and first row of word n of a plane in readout order
        function void place(int plane, int n, output int col, output int row);
            if (plane == FULL_PLANE) begin
                col = ((n >> 8) << 3) | (n & 7);
                row = ((n >> 3) & 31) << 2;
            end else begin
                col = ((n >> 6) << 3) | (n & 7);
                row = (plane << 5) | (((n >> 3) & 7) << 2);
            end
        endfunction

        function logic [63:0] peek(int plane, int n);
            int          col;
            int          row;
            logic [63:0] word;
            place(plane, n, col, row);
            for (int k = 0; k < 4; k++) word[16*k +: 16] = raster[col][row + k];
            return word;
        endfunction

        // Words of a plane in readout order, cleared as they are read. A
        // command reads its rows as they stand, hits of the other kind
        // included, and leaves the issued counts of the other kind alone.
        function void readout(int plane, ref logic [63:0] words [$]);
            int col;
            int row;
            words.delete();
            for (int n = 0; n < words_of(plane); n++) begin
                place(plane, n, col, row);
                words.push_back(peek(plane, n));
                for (int k = 0; k < 4; k++) raster[col][row + k] = '0;
            end
            issued[plane] = 0;
            if (close_pending == plane) close_pending = -1;
        endfunction

        function bit raster_empty();
            foreach (raster[c, r]) if (raster[c][r] != '0) return 0;
            return 1;
        endfunction

    endclass

endpackage
