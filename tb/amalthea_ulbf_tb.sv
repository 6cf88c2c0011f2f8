`timescale 1ns/1ps

// Self-checking top-level testbench of amalthea_ulbf
module amalthea_ulbf_tb;

    // Case sizes
    localparam int ANTENNA_DEPTH = 16384;
    localparam int DESCRIPTOR_DEPTH = 8192;
    localparam int EXPECTED_DEPTH = 16384;
    localparam int PRB_DEPTH = 2048;
    localparam int SYMBOL_DEPTH = 1024;
    localparam int PART_DEPTH = 8;
    localparam int HISTORY = 256;

    // A reset pin held low this many cycles has reached every port
    localparam int RESET_CYCLES = 8;
    localparam int RESET_HOLD = 16;

    // Ring node
    localparam int RING_LATENCY = 3;
    localparam logic [15:0] DONE = 16'h0800;
    localparam logic [15:0] WRITE = 16'h0400;

    // Ring cycles we allow for two settings exchanges to complete
    localparam int EXCHANGE_WAIT = 40;

    // First PRB of the one-offset rate window, after the window halves have
    // grown to 8 PRBs, and the fewest PRBs it may span, four rounds of 16
    localparam int RATE_FIRST = 32;
    localparam int RATE_PRBS = 64;

    // Status registers
    localparam logic [7:0] SHIFT_ADDRESS = 8'h00;
    localparam logic [7:0] MISMATCH_ADDRESS = 8'h10;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [127:0] antenna_tdata = '0;
    logic [3:0]   antenna_tuser = '0;
    logic         antenna_tvalid = 1'b0;
    logic         antenna_tlast = 1'b0;
    wire          antenna_tready;
    logic [127:0] descriptor_tdata = '0;
    logic         descriptor_tvalid = 1'b0;
    logic         descriptor_tlast = 1'b0;
    wire          descriptor_tready;
    wire  [127:0] layer_tdata;
    wire  [7:0]   layer_tuser;
    wire          layer_tvalid;
    wire          layer_tlast;
    logic         layer_tready = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [15:0]  ring_out_data;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    amalthea_ulbf dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .antenna_tdata     (antenna_tdata),
        .antenna_tuser     (antenna_tuser),
        .antenna_tvalid    (antenna_tvalid),
        .antenna_tlast     (antenna_tlast),
        .antenna_tready    (antenna_tready),
        .descriptor_tdata  (descriptor_tdata),
        .descriptor_tvalid (descriptor_tvalid),
        .descriptor_tlast  (descriptor_tlast),
        .descriptor_tready (descriptor_tready),
        .layer_tdata       (layer_tdata),
        .layer_tuser       (layer_tuser),
        .layer_tvalid      (layer_tvalid),
        .layer_tlast       (layer_tlast),
        .layer_tready      (layer_tready),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Run settings
    string test_name = "directed";
    string case_list = "";
    string case_name = "";
    string phase = "power-up";
    int lanes = 4;
    int seed = 1;
    real period_ns = 0.941;
    real watchdog_us = 200.0;
    bit settings_ready = 1'b0;
    bit failed = 1'b0;

    function automatic void fail(string reason);
        if (!failed)
            $display("BENCH FAIL %s (test %s, case %s, %s, %0.3f ns)", reason, test_name, case_name,
                     phase, $realtime);
        failed = 1'b1;
        $finish;
    endfunction

    // Clocks
    initial begin
        real high_ns;
        wait (settings_ready);
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // The ring clock starts 3.217 ns in, so its edges drift across the compute clock's
    initial begin
        #3.217;
        forever begin
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
            #5.0;
        end
    end

    initial begin
        wait (settings_ready);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.1f us", watchdog_us));
    end

    // Random draws, one xorshift stream per port
    int unsigned random_state [4];

    function automatic int unsigned draw(int stream);
        int unsigned state = random_state[stream];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_state[stream] = state;
        return state;
    endfunction

    function automatic int percent(int stream);
        return int'(draw(stream) % 100);
    endfunction

    function automatic logic [159:0] junk(int stream);
        return {draw(stream), draw(stream), draw(stream), draw(stream), draw(stream)};
    endfunction

    // Case contents
    logic [135:0] antenna_beats [ANTENNA_DEPTH];
    logic [131:0] descriptor_beats [DESCRIPTOR_DEPTH];
    logic [139:0] expected_beats [EXPECTED_DEPTH];
    logic [139:0] alternate_beats [EXPECTED_DEPTH];
    logic [31:0]  case_words [16];
    logic [31:0]  part_words [1 + 4 * PART_DEPTH];
    logic [31:0]  prb_words [PRB_DEPTH];
    int antenna_count = 0;
    int descriptor_count = 0;
    int expected_count = 0;
    int prb_total = 0;
    int case_shift = 0;
    int part_count = 0;
    int part_antenna [PART_DEPTH];
    int part_descriptor [PART_DEPTH];
    int part_prb [PART_DEPTH];
    int part_shift [PART_DEPTH];

    // Expected PRBs
    int prb_first [PRB_DEPTH];
    int prb_length [PRB_DEPTH];
    logic [3:0] prb_symbol [PRB_DEPTH];

    // Symbol starts of each input stream
    int antenna_symbols = 0;
    int antenna_symbol_start [SYMBOL_DEPTH];
    logic [3:0] antenna_symbol [SYMBOL_DEPTH];
    int descriptor_symbols = 0;
    int descriptor_symbol_start [SYMBOL_DEPTH];
    logic [3:0] descriptor_symbol [SYMBOL_DEPTH];

    function automatic string hex_file(string name, string file);
        return {"tests/cases/", name, "/", file};
    endfunction

    task automatic load_case(input string name, input bit with_prb_table = 1'b0);
        int start;
        int symbols;
        bit symbol_start;
        case_name = name;
        phase = "loading";

        foreach (antenna_beats[i])
            antenna_beats[i] = '1;
        foreach (descriptor_beats[i])
            descriptor_beats[i] = '1;
        foreach (expected_beats[i])
            expected_beats[i] = '1;
        foreach (case_words[i])
            case_words[i] = '1;
        foreach (part_words[i])
            part_words[i] = '1;
        foreach (prb_words[i])
            prb_words[i] = '1;

        $readmemh(hex_file(name, "case.hex"), case_words);
        $readmemh(hex_file(name, "parts.hex"), part_words);
        $readmemh(hex_file(name, "antenna.hex"), antenna_beats);
        $readmemh(hex_file(name, "descriptor.hex"), descriptor_beats);
        $readmemh(hex_file(name, "expected.hex"), expected_beats);

        // Word counts against what was read
        if (case_words[9] === '1 || case_words[10] !== '1)
            fail("case.hex does not hold ten words");
        antenna_count = int'(case_words[0]);
        descriptor_count = int'(case_words[1]);
        expected_count = int'(case_words[2]);
        case_shift = int'(case_words[3]);
        if (antenna_count < 1 || antenna_count > ANTENNA_DEPTH
            || descriptor_count < 1 || descriptor_count > DESCRIPTOR_DEPTH
            || expected_count < 1 || expected_count > EXPECTED_DEPTH || case_shift > 7)
            fail("case.hex counts out of range");
        if (antenna_beats[antenna_count - 1][135:133] !== 3'b000
            || (antenna_count < ANTENNA_DEPTH && antenna_beats[antenna_count][135:133] !== 3'b111))
            fail("antenna.hex length differs from case.hex");
        if (descriptor_beats[descriptor_count - 1][131:129] !== 3'b000
            || (descriptor_count < DESCRIPTOR_DEPTH && descriptor_beats[descriptor_count][131:129] !== 3'b111))
            fail("descriptor.hex length differs from case.hex");
        if (expected_beats[expected_count - 1][139:137] !== 3'b000
            || (expected_count < EXPECTED_DEPTH && expected_beats[expected_count][139:137] !== 3'b111))
            fail("expected.hex length differs from case.hex");

        // Expected PRBs, framed by tlast
        prb_total = 0;
        start = 0;
        for (int i = 0; i < expected_count; i++) begin
            if (expected_beats[i][136]) begin
                if (prb_total == PRB_DEPTH)
                    fail("too many expected PRBs");
                prb_first[prb_total] = start;
                prb_length[prb_total] = i - start + 1;
                prb_symbol[prb_total] = expected_beats[start][135:132];
                if (prb_length[prb_total] % 3 != 0 || prb_length[prb_total] > 48)
                    fail($sformatf("expected PRB %0d has %0d beats", prb_total, prb_length[prb_total]));
                prb_total++;
                start = i + 1;
            end
        end
        if (start != expected_count)
            fail("expected.hex ends inside a PRB");
        if (prb_total != int'(case_words[9]))
            fail($sformatf("expected.hex holds %0d PRBs, case.hex says %0d", prb_total, case_words[9]));

        // Parts, each starting at an expected PRB
        part_count = int'(part_words[0]);
        if (part_count < 1 || part_count > PART_DEPTH || part_words[4 * part_count] === '1)
            fail("parts.hex unreadable");
        for (int p = 0; p < part_count; p++) begin
            part_antenna[p] = int'(part_words[1 + 4 * p]);
            part_descriptor[p] = int'(part_words[2 + 4 * p]);
            part_shift[p] = int'(part_words[4 + 4 * p]);
            part_prb[p] = -1;
            for (int k = 0; k < prb_total; k++)
                if (prb_first[k] == int'(part_words[3 + 4 * p]))
                    part_prb[p] = k;
            if (part_prb[p] < 0 || part_shift[p] > 7)
                fail($sformatf("part %0d does not start on an expected PRB", p));
        end
        if (part_shift[0] != case_shift)
            fail("parts.hex and case.hex give different shifts");

        // PRB table, read only where a run needs it
        if (with_prb_table) begin
            $readmemh(hex_file(name, "prbs.hex"), prb_words);
            for (int k = 0; k < prb_total; k++)
                if (prb_words[k][11:0] != 12'(prb_first[k]) || prb_words[k][27:24] != prb_symbol[k])
                    fail($sformatf("prbs.hex disagrees with expected.hex at PRB %0d", k));
            if (prb_words[prb_total] !== '1)
                fail("prbs.hex is longer than expected.hex");
        end

        // Symbol starts of both streams
        symbols = 0;
        symbol_start = 1'b1;
        for (int i = 0; i < antenna_count; i++) begin
            if (symbol_start && symbols < SYMBOL_DEPTH) begin
                antenna_symbol_start[symbols] = i;
                antenna_symbol[symbols] = antenna_beats[i][131:128];
                symbols++;
            end
            symbol_start = antenna_beats[i][132];
        end
        antenna_symbols = symbols;
        symbols = 0;
        symbol_start = 1'b1;
        for (int i = 0; i < descriptor_count; i++) begin
            if (symbol_start && symbols < SYMBOL_DEPTH) begin
                descriptor_symbol_start[symbols] = i;
                descriptor_symbol[symbols] = descriptor_beats[i][19:16];
                symbols++;
            end
            symbol_start = descriptor_beats[i][128];
        end
        descriptor_symbols = symbols;
    endtask

    // PRB arithmetic, for runs that need a shift the case was not made with
    function automatic int coefficient_cos(int k);
        int table_cos [5] = '{1024, 946, 724, 392, 0};
        int table_sin [5] = '{0, 392, 724, 946, 1024};
        case (k / 4)
            0: return table_cos[k];
            1: return -table_sin[k - 4];
            2: return -table_cos[k - 8];
            default: return table_sin[k - 12];
        endcase
    endfunction

    function automatic int coefficient_sin(int k);
        return coefficient_cos((k + 12) % 16);
    endfunction

    function automatic logic [15:0] round_saturate(int value, int shift);
        int rounded = shift > 0 ? (value + (1 << (shift - 1))) >>> shift : value;
        if (rounded > 32767)
            return 16'h7fff;
        if (rounded < -32768)
            return 16'h8000;
        return 16'(rounded);
    endfunction

    // Output beats of one PRB into alternate_beats from beat output_first on
    function automatic void compute_prb(int antenna_first, logic [127:0] descriptor, int shift,
                                        int output_first);
        int layer_count = int'(descriptor[4:0]);
        int passes = descriptor[5] ? 2 : 1;
        int offset_x [2];
        int offset_y [2];
        int rotated_i [4][4];
        int rotated_q [4][4];
        int beam_i [2][16];
        int beam_q [2][16];
        logic [15:0] sample_i [16][12];
        logic [15:0] sample_q [16][12];
        logic [127:0] row;
        logic [139:0] beat;
        int x_i;
        int x_q;
        int k;
        int c;
        int s;
        int sum_i;
        int sum_q;
        int a;
        int b;
        int beam;
        int p;
        offset_x[0] = int'(descriptor[7:6]);
        offset_y[0] = int'(descriptor[9:8]);
        offset_x[1] = int'(descriptor[11:10]);
        offset_y[1] = int'(descriptor[13:12]);

        // Unrolled, these loops would make the bench five times slower to build
        /*verilator unroll_disable*/
        for (int r = 0; r < 12; r++) begin
            for (p = 0; p < passes; p++) begin
                for (int m = 0; m < 4; m++)
                    for (int n = 0; n < 4; n++) begin
                        row = antenna_beats[antenna_first + 4 * r + m][127:0];
                        x_i = int'($signed(row[32 * n +: 16]));
                        x_q = int'($signed(row[32 * n + 16 +: 16]));
                        k = (m * offset_x[p] + n * offset_y[p]) % 16;
                        c = coefficient_cos(k);
                        s = coefficient_sin(k);
                        rotated_i[m][n] = (x_i * c + x_q * s + 512) >>> 10;
                        rotated_q[m][n] = (x_q * c - x_i * s + 512) >>> 10;
                    end
                for (beam = 0; beam < 16; beam++) begin
                    sum_i = 0;
                    sum_q = 0;
                    for (int m = 0; m < 4; m++)
                        for (int n = 0; n < 4; n++) begin
                            a = rotated_i[m][n];
                            b = rotated_q[m][n];
                            case ((m * (beam / 4) + n * (beam % 4)) % 4)
                                0: begin sum_i += a; sum_q += b; end
                                1: begin sum_i += b; sum_q -= a; end
                                2: begin sum_i -= a; sum_q -= b; end
                                default: begin sum_i -= b; sum_q += a; end
                            endcase
                        end
                    beam_i[p][beam] = sum_i;
                    beam_q[p][beam] = sum_q;
                end
            end
            for (int l = 0; l < layer_count; l++) begin
                beam = int'(descriptor[32 + 6 * l +: 4]);
                p = int'(descriptor[32 + 6 * l + 4]);
                sample_i[l][r] = round_saturate(beam_i[p][beam], shift);
                sample_q[l][r] = round_saturate(beam_q[p][beam], shift);
            end
        end

        /*verilator unroll_disable*/
        for (int l = 0; l < layer_count; l++)
            for (int j = 0; j < 3; j++) begin
                beat = '0;
                beat[136] = (l == layer_count - 1) && (j == 2);
                beat[135:128] = {descriptor[19:16], 4'(l)};
                for (int i = 0; i < 4; i++)
                    beat[32 * i +: 32] = {sample_q[l][4 * j + i], sample_i[l][4 * j + i]};
                alternate_beats[output_first + 3 * l + j] = beat;
            end
    endfunction

    // Fills alternate_beats at a new shift for a case where every PRB after the
    // reset discard is paired and output, after checking that our arithmetic
    // gives the case's own beats at the case's shift
    task automatic compute_alternate(input int shift);
        int antenna_first = antenna_symbol_start[1];
        int descriptor_first = descriptor_symbol_start[1];
        if (part_count != 1 || antenna_count - antenna_first != 48 * prb_total
            || descriptor_count - descriptor_first != prb_total)
            fail("case is not one clean part, so the bench cannot recompute it");
        for (int k = 0; k < prb_total; k++) begin
            compute_prb(antenna_first + 48 * k, descriptor_beats[descriptor_first + k][127:0], case_shift,
                        prb_first[k]);
            for (int b = prb_first[k]; b < prb_first[k] + prb_length[k]; b++)
                if (alternate_beats[b] !== expected_beats[b])
                    fail($sformatf("bench arithmetic differs from expected.hex at beat %0d", b));
        end
        for (int k = 0; k < prb_total; k++)
            compute_prb(antenna_first + 48 * k, descriptor_beats[descriptor_first + k][127:0], shift,
                        prb_first[k]);
    endtask

    // Stream drivers and checker state
    bit traffic_on = 1'b0;
    bit compute_reset_request = 1'b1;
    bit layer_hold = 1'b0;
    bit layer_quiet = 1'b0;
    int antenna_gap = 0;
    int descriptor_gap = 0;
    int layer_gap = 0;
    int antenna_next = 0;
    int descriptor_next = 0;
    int antenna_limit = 0;
    int descriptor_limit = 0;
    bit antenna_offer = 1'b0;
    bit descriptor_offer = 1'b0;

    // Descriptors the bench makes itself, for a stream longer than a case
    // file can hold. Beat 0 still comes from descriptor_beats.
    bit descriptors_generated = 1'b0;
    logic [127:0] generated_descriptor = '0;

    // A stream of stream_prbs PRBs that the bench makes itself, for a run
    // longer than a case file can hold. Beat 0 of each port is the reset
    // discard. PRB k then uses the antenna beats and the descriptor of
    // variant k mod STREAM_VARIANTS, kept from beat 1 on in antenna_beats and
    // descriptor_beats, and its symbol number is k div SYMBOL_PRBS + 1.
    localparam int STREAM_VARIANTS = 4;
    localparam int SYMBOL_PRBS = 273;
    int stream_prbs = 0;

    function automatic logic [3:0] stream_symbol(int k);
        return 4'(k / SYMBOL_PRBS + 1);
    endfunction

    function automatic bit stream_symbol_end(int k);
        return k % SYMBOL_PRBS == SYMBOL_PRBS - 1 || k == stream_prbs - 1;
    endfunction

    // {tlast, tuser, tdata} of antenna beat i
    function automatic logic [132:0] antenna_beat(int i);
        int k = (i - 1) / 48;
        int b = (i - 1) % 48;
        if (stream_prbs == 0 || i == 0)
            return antenna_beats[i][132:0];
        return {b == 47 && stream_symbol_end(k), stream_symbol(k),
                antenna_beats[1 + 48 * (k % STREAM_VARIANTS) + b][127:0]};
    endfunction

    // {tlast, tdata} of descriptor beat i
    function automatic logic [128:0] descriptor_beat(int i);
        logic [127:0] descriptor;
        if (descriptors_generated && i > 0)
            return {1'b1, generated_descriptor};
        if (stream_prbs == 0 || i == 0)
            return descriptor_beats[i][128:0];
        descriptor = descriptor_beats[1 + (i - 1) % STREAM_VARIANTS][127:0];
        descriptor[19:16] = stream_symbol(i - 1);
        return {stream_symbol_end(i - 1), descriptor};
    endfunction

    int cycle = 0;
    int antenna_last_cycle = 0;
    int antenna_cycle [ANTENNA_DEPTH];
    int reset_low_cycles = 0;
    bit checks_on = 1'b0;

    logic [139:0] out_beats [48];
    int out_length = 0;
    int next_expected = 0;
    int outputs_seen = 0;
    int outputs_after_reset = 0;
    bit after_reset = 1'b0;
    bit subsequence = 1'b0;
    int realign_prb = -1;
    int realign_drops = 0;
    int antenna_resume = -1;
    int descriptor_resume = -1;
    bit resume_pending = 1'b0;
    bit either_shift = 1'b0;
    bit switched = 1'b0;
    int switch_deadline = 0;
    int prb_end_cycle [PRB_DEPTH];
    bit layer_stalled = 1'b0;
    logic [136:0] stalled_beat = '0;

    always @(negedge clk) begin
        rst_n <= !compute_reset_request;

        // Antenna beat
        if (!traffic_on && compute_reset_request)
            antenna_offer = 1'b0;
        if (!antenna_offer && traffic_on && antenna_next < antenna_limit && percent(0) >= antenna_gap)
            antenna_offer = 1'b1;
        antenna_tvalid <= antenna_offer;
        if (antenna_offer)
            {antenna_tlast, antenna_tuser, antenna_tdata} <= antenna_beat(antenna_next);
        else
            {antenna_tlast, antenna_tuser, antenna_tdata} <= 133'(junk(0));

        // Descriptor beat
        if (!traffic_on && compute_reset_request)
            descriptor_offer = 1'b0;
        if (!descriptor_offer && traffic_on && descriptor_next < descriptor_limit
            && percent(1) >= descriptor_gap)
            descriptor_offer = 1'b1;
        descriptor_tvalid <= descriptor_offer;
        if (descriptor_offer)
            {descriptor_tlast, descriptor_tdata} <= descriptor_beat(descriptor_next);
        else
            {descriptor_tlast, descriptor_tdata} <= 129'(junk(1));

        layer_tready <= !layer_hold && percent(2) >= layer_gap;
    end

    function automatic logic [139:0] expected_beat(int index, bit alternate);
        return alternate ? alternate_beats[index] : expected_beats[index];
    endfunction

    // First beat where the collected PRB differs from expected PRB k, or -1
    function automatic int difference(int k, bit alternate, bit prefix);
        if (!prefix && out_length != prb_length[k])
            return out_length < prb_length[k] ? out_length : prb_length[k];
        if (out_length > prb_length[k])
            return prb_length[k];
        for (int b = 0; b < out_length; b++)
            if (out_beats[b] !== expected_beat(prb_first[k] + b, alternate))
                return b;
        return -1;
    endfunction

    function automatic void report(int k, bit alternate, int beat);
        logic [139:0] expected;
        $display("PRB %0d of %0d, beat %0d of %0d out, %0d expected", k, prb_total, beat, out_length,
                 prb_length[k]);
        if (beat < out_length)
            $display("  got      %h", out_beats[beat][136:0]);
        if (beat < prb_length[k]) begin
            expected = expected_beat(prb_first[k] + beat, alternate);
            $display("  expected %h", expected[136:0]);
        end
    endfunction

    // PRB next_expected of the bench's own stream, against its variant's
    // beats in alternate_beats with the PRB's symbol number
    function automatic void check_stream_prb();
        int v = next_expected % STREAM_VARIANTS;
        logic [139:0] expected;
        if (next_expected >= stream_prbs) begin
            fail($sformatf("PRB out beyond the %0d of the stream", stream_prbs));
            return;
        end
        if (out_length != 3)
            fail($sformatf("PRB %0d of the stream has %0d beats, not 3", next_expected, out_length));
        for (int b = 0; b < 3; b++) begin
            expected = alternate_beats[3 * v + b];
            expected[135:132] = stream_symbol(next_expected);
            if (out_beats[b][136:0] !== expected[136:0]) begin
                $display("  got      %h", out_beats[b][136:0]);
                $display("  expected %h", expected[136:0]);
                fail($sformatf("PRB %0d of the stream differs at beat %0d", next_expected, b));
            end
        end
        next_expected++;
    endfunction

    function automatic void check_prb();
        int found = -1;
        int last;
        int beat;
        if (outputs_seen < PRB_DEPTH)
            prb_end_cycle[outputs_seen] = cycle;
        outputs_seen++;
        if (after_reset)
            outputs_after_reset++;

        if (stream_prbs > 0) begin
            check_stream_prb();
            return;
        end

        if (subsequence) begin
            last = realign_prb >= 0 ? realign_prb : prb_total - 1;
            for (int k = next_expected; k <= last && k < prb_total && found < 0; k++)
                if (difference(k, 1'b0, 1'b0) < 0)
                    found = k;
            if (found < 0) begin
                $display("first beat %h", out_beats[0][136:0]);
                fail($sformatf("PRB out after the reset matches no expected PRB from %0d to %0d",
                               next_expected, last));
                return;
            end
            next_expected = found + 1;
            if (realign_prb >= 0 && next_expected > realign_prb)
                subsequence = 1'b0;
            return;
        end

        if (next_expected >= prb_total) begin
            $display("first beat %h", out_beats[0][136:0]);
            fail($sformatf("PRB out beyond the %0d expected", prb_total));
            return;
        end

        if (either_shift) begin
            if (difference(next_expected, 1'b1, 1'b0) < 0) begin
                if (!switched && difference(next_expected, 1'b0, 1'b0) >= 0) begin
                    switched = 1'b1;
                    $display("default shift from PRB %0d, %0d cycles before the deadline", next_expected,
                             switch_deadline - cycle);
                end
            end else begin
                beat = difference(next_expected, 1'b0, 1'b0);
                if (switched || beat >= 0) begin
                    report(next_expected, !switched, switched ? difference(next_expected, 1'b1, 1'b0) : beat);
                    fail("PRB matches neither shift, or the old one after the new");
                    return;
                end
                if (cycle > switch_deadline) begin
                    fail($sformatf("PRB %0d still uses the old shift", next_expected));
                    return;
                end
            end
        end else begin
            beat = difference(next_expected, 1'b0, 1'b0);
            if (beat >= 0) begin
                report(next_expected, 1'b0, beat);
                fail($sformatf("PRB %0d differs", next_expected));
                return;
            end
        end
        next_expected++;
    endfunction

    // A PRB cut by a compute reset must be the start of an expected one
    function automatic void cut_prb();
        bit found = 1'b0;
        for (int k = next_expected; k < prb_total && !found; k++)
            if (difference(k, 1'b0, 1'b1) < 0 || (either_shift && difference(k, 1'b1, 1'b1) < 0))
                found = 1'b1;
        if (!found)
            fail($sformatf("%0d beats cut by the reset match no expected PRB", out_length));
        out_length = 0;
    endfunction

    function automatic bit antenna_older(logic [3:0] antenna, logic [3:0] descriptor);
        logic [3:0] distance = descriptor - antenna;
        return distance >= 1 && distance <= 8;
    endfunction

    // Where both streams resume after the reset discard, and the expected PRB
    // at which rule 2 has realigned them
    function automatic void find_realignment();
        int a = antenna_resume;
        int d = descriptor_resume;
        int ia = -1;
        int id = -1;
        while (a < antenna_count && !antenna_beats[a][132])
            a++;
        while (d < descriptor_count && !descriptor_beats[d][128])
            d++;
        for (int s = 0; s < antenna_symbols; s++)
            if (antenna_symbol_start[s] == a + 1)
                ia = s;
        for (int s = 0; s < descriptor_symbols; s++)
            if (descriptor_symbol_start[s] == d + 1)
                id = s;
        realign_drops = 0;
        realign_prb = prb_total;
        if (ia < 0 || id < 0)
            return;
        while (ia < antenna_symbols && id < descriptor_symbols && antenna_symbol[ia] != descriptor_symbol[id]) begin
            if (antenna_older(antenna_symbol[ia], descriptor_symbol[id]))
                ia++;
            else
                id++;
            realign_drops++;
        end
        if (ia >= antenna_symbols || id >= descriptor_symbols)
            return;
        for (int k = prb_total - 1; k >= next_expected; k--)
            if (prb_symbol[k] == antenna_symbol[ia])
                realign_prb = k;
    endfunction

    always @(posedge clk) begin
        cycle++;

        // Compute reset pin
        if (!rst_n) begin
            reset_low_cycles++;
            if (reset_low_cycles == RESET_CYCLES)
                checks_on = 1'b1;
            layer_stalled = 1'b0;
        end else if (reset_low_cycles > 0) begin
            // A pulse shorter than RESET_CYCLES has not reached the ports yet
            if (checks_on && reset_low_cycles >= RESET_CYCLES && (antenna_tready || descriptor_tready))
                fail("an input port is ready in the first cycle after the compute reset");
            reset_low_cycles = 0;
            if (out_length > 0)
                cut_prb();
            resume_pending = 1'b1;
            antenna_resume = -1;
            descriptor_resume = -1;
            if (after_reset)
                outputs_after_reset = 0;
        end

        if (checks_on && reset_low_cycles >= RESET_CYCLES) begin
            if (antenna_tready)
                fail("antenna_tready high during the compute reset");
            if (descriptor_tready)
                fail("descriptor_tready high during the compute reset");
            if (layer_tvalid)
                fail("layer_tvalid high during the compute reset");
        end

        // Layer stream rules
        if (checks_on && rst_n) begin
            if (layer_stalled && (!layer_tvalid || {layer_tlast, layer_tuser, layer_tdata} != stalled_beat))
                fail("layer beat dropped or changed while layer_tready was low");
            if (layer_quiet && layer_tvalid)
                fail("layer beat offered after the reset with no traffic in");
            layer_stalled = layer_tvalid && !layer_tready;
            stalled_beat = {layer_tlast, layer_tuser, layer_tdata};
        end

        // Input handshakes
        if (antenna_tvalid && antenna_tready) begin
            if (resume_pending && antenna_resume < 0)
                antenna_resume = antenna_next;
            antenna_last_cycle = cycle;
            if (antenna_next < ANTENNA_DEPTH)
                antenna_cycle[antenna_next] = cycle;
            antenna_next++;
            antenna_offer = 1'b0;
        end
        if (descriptor_tvalid && descriptor_tready) begin
            if (resume_pending && descriptor_resume < 0)
                descriptor_resume = descriptor_next;
            descriptor_next++;
            descriptor_offer = 1'b0;
        end
        if (resume_pending && antenna_resume >= 0 && descriptor_resume >= 0) begin
            resume_pending = 1'b0;
            if (after_reset)
                find_realignment();
        end

        // Output beats
        if (checks_on && layer_tvalid && layer_tready) begin
            if (out_length == 48)
                fail("PRB of more than 48 beats");
            else begin
                out_beats[out_length] = {3'b000, layer_tlast, layer_tuser, layer_tdata};
                out_length++;
                if (layer_tlast) begin
                    check_prb();
                    out_length = 0;
                end
            end
        end
    end

    // Ring slots, one per ring cycle: reset pin, valid, data and a tag for
    // the bench to find the cycle it went out in
    typedef struct packed {
        logic        reset_n;
        logic        valid;
        logic [15:0] data;
        logic [7:0]  tag;
    } ring_slot_t;

    ring_slot_t ring_slots [$];
    int tag_cycle [256];
    int next_tag = 1;
    int ring_cycle = 0;
    int ring_last_low = 0;
    int ring_first_idle = -1;
    int ring_armed_from = -1;
    int ring_low_cycles = 0;
    bit ring_checks_on = 1'b0;
    bit ring_in_valid_history [HISTORY];
    logic [15:0] ring_in_data_history [HISTORY];
    bit ring_out_valid_history [HISTORY];
    logic [15:0] ring_out_data_history [HISTORY];

    always @(negedge ring_clk) begin
        ring_slot_t slot;
        if (ring_slots.size() > 0) begin
            slot = ring_slots.pop_front();
            if (slot.tag != 0)
                tag_cycle[slot.tag] = ring_cycle + 1;
        end else
            slot = '{1'b1, 1'b0, 16'(draw(3)), 8'h00};
        ring_rst_n <= slot.reset_n;
        ring_in_valid <= slot.valid;
        ring_in_data <= slot.data;
    end

    function automatic int history_index(int c);
        return c % HISTORY;
    endfunction

    function automatic bit in_valid(int c);
        return ring_in_valid_history[history_index(c)];
    endfunction

    function automatic logic [15:0] in_data(int c);
        return ring_in_data_history[history_index(c)];
    endfunction

    // Expected ring_out word for the word that came in at cycle c
    function automatic void ring_expected(int c, output logic [15:0] word, output bit any_data);
        bit first = !in_valid(c - 1) && in_valid(c) && in_valid(c + 1) && !in_valid(c + 2);
        bit second = !in_valid(c - 2) && in_valid(c - 1) && in_valid(c) && !in_valid(c + 1);
        logic [15:0] header = first ? in_data(c) : in_data(c - 1);
        word = in_data(c);
        any_data = 1'b0;
        if (!(first || second) || header[11])
            return;
        if (header[15:12] != 0) begin
            if (first)
                word = {header[15:12] - 4'd1, header[11:0]};
        end else if (first)
            word = header | DONE;
        else if (!header[10])
            any_data = 1'b1;
    endfunction

    // A word is dropped when no idle cycle has come in since the ring reset
    // pin rose. We judge a run exactly once an idle cycle has come in more
    // than RESET_CYCLES after the pin rose, because by then the node is out of
    // reset and has seen it; closer to the reset, and for a word caught by a
    // falling pin, the word may be dropped or handled as usual.
    function automatic void check_ring(int t);
        int c = t - RING_LATENCY;
        int start = c;
        logic [15:0] word;
        bit any_data;
        bit exact;
        if (ring_low_cycles >= RESET_CYCLES) begin
            if (ring_out_valid)
                fail("ring_out_valid high during the ring reset");
            return;
        end
        if (!in_valid(c)) begin
            if (ring_out_valid)
                fail($sformatf("ring word %h out with no word in three cycles before", ring_out_data));
            return;
        end
        ring_expected(c, word, any_data);
        exact = ring_out_valid && (any_data || ring_out_data == word);
        while (start > c - HISTORY / 2 && in_valid(start - 1))
            start--;
        if (ring_last_low >= c) begin
            if (ring_out_valid && !exact)
                fail($sformatf("ring word %h in, %h out as the ring reset fell", in_data(c), ring_out_data));
        end else if (ring_first_idle < 0 || ring_first_idle > c) begin
            if (ring_out_valid)
                fail($sformatf("ring word %h passed on before an idle cycle after the ring reset",
                               in_data(c)));
        end else if (ring_armed_from >= 0 && ring_armed_from < start) begin
            if (!exact)
                fail($sformatf("ring word %h in, %s%h out, %h expected", in_data(c),
                               ring_out_valid ? "" : "no word, ", ring_out_data, word));
        end else if (ring_out_valid && !exact)
            fail($sformatf("ring word %h in, %h out after the ring reset", in_data(c), ring_out_data));
    endfunction

    always @(posedge ring_clk) begin
        int h;
        ring_cycle++;
        h = history_index(ring_cycle);
        ring_in_valid_history[h] = ring_in_valid;
        ring_in_data_history[h] = ring_in_data;
        ring_out_valid_history[h] = ring_out_valid;
        ring_out_data_history[h] = ring_out_data;
        if (!ring_rst_n) begin
            ring_last_low = ring_cycle;
            ring_first_idle = -1;
            ring_armed_from = -1;
            ring_low_cycles++;
            if (ring_low_cycles == RESET_CYCLES)
                ring_checks_on = 1'b1;
        end else begin
            ring_low_cycles = 0;
            if (!ring_in_valid && ring_first_idle < 0)
                ring_first_idle = ring_cycle;
            if (!ring_in_valid && ring_armed_from < 0 && ring_cycle > ring_last_low + RESET_CYCLES)
                ring_armed_from = ring_cycle;
        end
        if (ring_checks_on)
            check_ring(ring_cycle);
    end

    // Ring access
    task automatic ring_push(input logic reset_n, input logic valid, input logic [15:0] data,
                             input int tag);
        ring_slot_t slot;
        slot.reset_n = reset_n;
        slot.valid = valid;
        slot.data = data;
        slot.tag = 8'(tag);
        ring_slots.push_back(slot);
    endtask

    function automatic int new_tag();
        int tag = next_tag;
        next_tag = next_tag % 255 + 1;
        tag_cycle[tag] = -1;
        return tag;
    endfunction

    task automatic ring_idle(input int cycles);
        for (int i = 0; i < cycles; i++)
            ring_push(1'b1, 1'b0, 16'(draw(3)), 0);
    endtask

    task automatic ring_reset(input int cycles);
        for (int i = 0; i < cycles; i++)
            ring_push(1'b0, 1'b0, 16'(draw(3)), 0);
    endtask

    task automatic ring_drain();
        while (ring_slots.size() > 0)
            @(posedge ring_clk);
    endtask

    // Sends the words of a run after what is queued and returns what came out
    // for each of them three cycles later
    task automatic ring_run(input int words, input logic [15:0] data [4],
                            output bit out_valid [4], output logic [15:0] out_data [4]);
        int tag = new_tag();
        for (int i = 0; i < words; i++)
            ring_push(1'b1, 1'b1, data[i], i == 0 ? tag : 0);
        ring_idle(1);
        while (tag_cycle[tag] < 0 || ring_cycle < tag_cycle[tag] + RING_LATENCY + words)
            @(posedge ring_clk);
        for (int i = 0; i < words; i++) begin
            out_valid[i] = ring_out_valid_history[history_index(tag_cycle[tag] + RING_LATENCY + i)];
            out_data[i] = ring_out_data_history[history_index(tag_cycle[tag] + RING_LATENCY + i)];
        end
    endtask

    task automatic ring_message(input logic [15:0] header, input logic [15:0] data,
                                output logic [15:0] out_header, output logic [15:0] out_data);
        logic [15:0] words [4];
        bit out_valid [4];
        logic [15:0] out_words [4];
        words[0] = header;
        words[1] = data;
        ring_run(2, words, out_valid, out_words);
        if (!out_valid[0] || !out_valid[1])
            fail($sformatf("ring message %h %h lost", header, data));
        out_header = out_words[0];
        out_data = out_words[1];
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
        logic [15:0] header = WRITE | 16'(address);
        logic [15:0] out_header;
        logic [15:0] out_data;
        ring_message(header, value, out_header, out_data);
        if (out_header != (header | DONE) || out_data != value)
            fail($sformatf("ring write %h %h came back as %h %h", header, value, out_header, out_data));
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
        logic [15:0] header = 16'(address);
        logic [15:0] out_header;
        ring_message(header, 16'(draw(3)), out_header, value);
        if (out_header != (header | DONE))
            fail($sformatf("ring read of %h came back with header %h", address, out_header));
    endtask

    task automatic write_shift(input int shift);
        logic [15:0] value;
        ring_write(SHIFT_ADDRESS, 16'(shift));
        ring_read(SHIFT_ADDRESS, value);
        if (value != 16'(shift))
            fail($sformatf("shift reads %0d after writing %0d", value, shift));
    endtask

    task automatic wait_exchange();
        repeat (EXCHANGE_WAIT) @(posedge ring_clk);
    endtask

    task automatic read_counts(output logic [15:0] counts [5]);
        wait_exchange();
        for (int i = 0; i < 5; i++)
            ring_read(MISMATCH_ADDRESS + 8'(i), counts[i]);
    endtask

    function automatic string counts_text(logic [15:0] counts [5]);
        return $sformatf("mismatch %0d, symbol drop %0d, malformed %0d, short %0d, PRBs %0d",
                         counts[0], counts[1], counts[2], counts[3], counts[4]);
    endfunction

    task automatic check_counts();
        logic [15:0] counts [5];
        logic [15:0] expected [5];
        read_counts(counts);
        for (int i = 0; i < 5; i++)
            expected[i] = 16'(case_words[4 + i]);
        if (counts != expected)
            fail($sformatf("status reads %s, expected %s", counts_text(counts), counts_text(expected)));
    endtask

    // Compute side
    task automatic clock_cycles(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic pulse_compute_reset();
        @(posedge clk);
        compute_reset_request = 1'b1;
        clock_cycles(RESET_HOLD);
        compute_reset_request = 1'b0;
        clock_cycles(1);
    endtask

    task automatic prepare_case();
        traffic_on = 1'b0;
        antenna_offer = 1'b0;
        descriptor_offer = 1'b0;
        antenna_next = 0;
        descriptor_next = 0;
        antenna_limit = part_count > 1 ? part_antenna[1] : antenna_count;
        descriptor_limit = part_count > 1 ? part_descriptor[1] : descriptor_count;
        out_length = 0;
        next_expected = 0;
        outputs_seen = 0;
        outputs_after_reset = 0;
        after_reset = 1'b0;
        subsequence = 1'b0;
        realign_prb = -1;
        either_shift = 1'b0;
        switched = 1'b0;
    endtask

    function automatic string progress();
        return $sformatf("antenna beat %0d of %0d, descriptor %0d of %0d, PRB %0d of %0d out",
                         antenna_next, antenna_count, descriptor_next, descriptor_count,
                         next_expected, prb_total);
    endfunction

    function automatic int case_budget();
        int budget = 4000 + 4 * antenna_count + 4 * expected_count;
        if (antenna_gap > 0 || descriptor_gap > 0 || layer_gap > 0)
            budget *= 4;
        return budget;
    endfunction

    task automatic wait_prbs(input int target);
        int budget = case_budget();
        while (next_expected < target || out_length > 0) begin
            if (budget == 0)
                fail($sformatf("timeout waiting for PRB %0d: %s", target, progress()));
            budget--;
            @(posedge clk);
        end
    endtask

    // Plays the case part by part, then checks that nothing more comes out
    task automatic play_case();
        for (int p = 0; p < part_count; p++) begin
            phase = $sformatf("part %0d", p);
            if (p > 0) begin
                wait_prbs(part_prb[p]);
                if (antenna_next != part_antenna[p] || descriptor_next != part_descriptor[p])
                    fail($sformatf("inputs not taken up to part %0d: %s", p, progress()));
                write_shift(part_shift[p]);
                wait_exchange();
                antenna_limit = p + 1 < part_count ? part_antenna[p + 1] : antenna_count;
                descriptor_limit = p + 1 < part_count ? part_descriptor[p + 1] : descriptor_count;
            end
            traffic_on = 1'b1;
        end
        finish_case();
    endtask

    task automatic finish_case();
        phase = "end of case";
        wait_prbs(prb_total);
        if (antenna_next != antenna_count || descriptor_next != descriptor_count)
            fail($sformatf("inputs not all taken: %s", progress()));
        clock_cycles(300);
        if (out_length != 0)
            fail($sformatf("%0d layer beats out after the last PRB", out_length));
        traffic_on = 1'b0;
    endtask

    task automatic wait_outputs(input int count);
        int budget = case_budget();
        while (outputs_seen < count) begin
            if (budget == 0)
                fail($sformatf("timeout waiting for %0d PRBs: %s", count, progress()));
            budget--;
            @(posedge clk);
        end
    endtask

    // Holds layer_tready low until a beat has waited 20 cycles
    task automatic stall_output();
        int budget = 2000;
        layer_hold = 1'b1;
        while (!layer_tvalid) begin
            if (budget == 0)
                fail("no layer beat to hold back");
            budget--;
            @(posedge clk);
        end
        clock_cycles(20);
    endtask

    // One case from a compute reset, its shift written before traffic
    task automatic start_case(input string name, input bit reset_first);
        load_case(name);
        prepare_case();
        phase = "setup";
        write_shift(case_shift);
        wait_exchange();
        if (reset_first)
            pulse_compute_reset();
    endtask

    task automatic run_case(input string name, input bit reset_first);
        start_case(name, reset_first);
        play_case();
        check_counts();
    endtask

    task automatic power_up();
        compute_reset_request = 1'b1;
        ring_reset(RESET_HOLD);
        ring_drain();
        compute_reset_request = 1'b0;
        ring_idle(RESET_CYCLES + 4);
        ring_drain();
    endtask

    function automatic void case_names(output string names [$]);
        string name = "";
        names.delete();
        for (int i = 0; i <= case_list.len(); i++)
            if (i == case_list.len() || case_list[i] == ",") begin
                if (name.len() > 0)
                    names.push_back(name);
                name = "";
            end else
                name = {name, string'(case_list[i])};
        if (names.size() == 0)
            fail("no case given with +cases=");
    endfunction

    // Several cases in turn
    task automatic run_directed();
        string names [$];
        case_names(names);
        foreach (names[i])
            run_case(names[i], i > 0);
    endtask

    // Mean cycles per PRB between the ends of PRBs first and last
    function automatic real rate(int first, int last);
        if (last - first < 8 || last >= outputs_seen || last >= PRB_DEPTH)
            fail($sformatf("PRBs %0d to %0d of %0d are too few to measure a rate", first, last, outputs_seen));
        return real'(prb_end_cycle[last] - prb_end_cycle[first]) / (last - first);
    endfunction

    function automatic string spacing(int first, int last);
        string text = "";
        for (int k = first + 1; k <= last; k++)
            text = {text, $sformatf(" %0d", prb_end_cycle[k] - prb_end_cycle[k - 1])};
        return text;
    endfunction

    // One-offset PRBs of L layers need 192/LANES cycles in the transform, 48
    // at the input port and 12 + 3L at each output SRAM. Where the transform
    // and the input port both need exactly 48 and the output no more, every
    // window swap costs a few cycles, and such PRBs run at 775 cycles per 16.
    function automatic real transform_cycles();
        return 192.0 / lanes;
    endfunction

    function automatic real output_cycles(int layer_count);
        return 12.0 + 3.0 * layer_count;
    endfunction

    function automatic bit output_limited(int layer_count);
        return output_cycles(layer_count) > transform_cycles() && output_cycles(layer_count) > 48.0;
    endfunction

    function automatic real one_offset_cycles(int layer_count);
        if (output_limited(layer_count))
            return output_cycles(layer_count);
        if (transform_cycles() == 48.0)
            return 775.0 / 16.0;
        return transform_cycles() > 48.0 ? transform_cycles() : 48.0;
    endfunction

    // Until the 21 output slots are full, the transform's writes hold the
    // output back to about 4L cycles per PRB, and at 13 layers the slots are
    // still not full after 270 PRBs. Where the output limits the rate we
    // therefore hold layer_tready low until the input has stalled for 200
    // cycles, which only a full output buffer makes it do.
    task automatic fill_output();
        int stalled = 0;
        layer_hold = 1'b1;
        while (stalled < 200) begin
            @(posedge clk);
            stalled = antenna_tvalid && !antenna_tready ? stalled + 1 : 0;
        end
        layer_hold = 1'b0;
    endtask

    // Mean cycles per PRB from ends[first] to ends[last], and the spread of
    // the ends in between about the line that joins those two, per PRB
    function automatic void fit_line(input int ends [PRB_DEPTH], input int first, input int last,
                                     output real mean, output real spread);
        real deviation;
        real lowest = 0.0;
        real highest = 0.0;
        mean = real'(ends[last] - ends[first]) / (last - first);
        for (int k = first; k <= last; k++) begin
            deviation = ends[k] - ends[first] - mean * (k - first);
            if (deviation < lowest)
                lowest = deviation;
            if (deviation > highest)
                highest = deviation;
        end
        spread = (highest - lowest) / (last - first);
    endfunction

    // The window runs from PRB RATE_FIRST to the last PRB that ends before
    // the last antenna beat is taken, since later PRBs only drain the output
    // buffer. The input PRBs completed inside it must keep the same pace,
    // or the block is not in steady state. Either end of the window can sit
    // anywhere in the spread of PRB ends about the steady line, so that
    // spread per PRB is as far as the window can move the mean.
    task automatic measure_rate(input int layer_count);
        int first = RATE_FIRST;
        int last = first;
        int input_end [PRB_DEPTH];
        int input_prbs = 0;
        int input_first = -1;
        int input_last = -1;
        int beat = antenna_symbol_start[1] + 47;
        real measured;
        real tolerance;
        real input_measured;
        real input_tolerance;
        real expected = one_offset_cycles(layer_count);
        string filled = "";

        while (last + 1 < outputs_seen && prb_end_cycle[last + 1] < antenna_last_cycle)
            last++;
        if (last - first < RATE_PRBS) begin
            fail($sformatf("PRBs %0d to %0d are too few to measure a rate", first, last));
            return;
        end
        for (int k = 0; k < prb_total; k++)
            if (prb_length[k] != 3 * layer_count) begin
                fail($sformatf("PRB %0d has %0d layers, not %0d", k, prb_length[k] / 3, layer_count));
                return;
            end
        fit_line(prb_end_cycle, first, last, measured, tolerance);

        // Input PRBs completed inside the window
        while (beat < antenna_count && input_prbs < PRB_DEPTH) begin
            input_end[input_prbs] = antenna_cycle[beat];
            if (input_first < 0 && antenna_cycle[beat] >= prb_end_cycle[first])
                input_first = input_prbs;
            if (antenna_cycle[beat] <= prb_end_cycle[last])
                input_last = input_prbs;
            input_prbs++;
            beat += 48;
        end
        if (input_first < 0 || input_last - input_first < 16) begin
            fail($sformatf("too few input PRBs completed inside output PRBs %0d to %0d", first, last));
            return;
        end
        fit_line(input_end, input_first, input_last, input_measured, input_tolerance);

        $display("one-offset %0d-layer PRBs %0d to %0d: %0.4f cycles each, %0.4f expected, tolerance %0.4f",
                 layer_count, first, last, measured, expected, tolerance);
        if (output_limited(layer_count))
            filled = ", output filled first";
        $display("  input PRBs %0d to %0d: %0.4f cycles each, tolerance %0.4f%s", input_first, input_last,
                 input_measured, input_tolerance, filled);
        if (input_measured > measured + tolerance + input_tolerance
            || input_measured < measured - tolerance - input_tolerance) begin
            fail($sformatf("input PRBs take %0.4f cycles and output PRBs %0.4f, not a steady state",
                           input_measured, measured));
            return;
        end
        if (measured > expected + tolerance || measured < expected - tolerance) begin
            $display("cycles between PRB ends:%s", spacing(first, last));
            fail($sformatf("one-offset %0d-layer PRBs take %0.4f cycles, not %0.4f", layer_count, measured,
                           expected));
        end
    endtask

    // Each case from a compute reset, measured before the next
    task automatic run_rate();
        string names [$];
        int layer_count;
        case_names(names);
        foreach (names[i]) begin
            start_case(names[i], i > 0);
            layer_count = prb_length[0] / 3;
            if (output_limited(layer_count))
                fork
                    fill_output();
                join_none
            play_case();
            check_counts();
            measure_rate(layer_count);
        end
    endtask

    // The figure is taken inside the symbol that holds the middle PRB, and
    // the mean over the middle half of the run, symbol ends included, is
    // printed beside it.
    task automatic run_workload();
        int middle;
        int first;
        int last;
        run_directed();
        middle = outputs_seen / 2;
        first = middle;
        last = middle;
        while (first > 0 && prb_symbol[first - 1] == prb_symbol[middle])
            first--;
        while (last + 1 < outputs_seen && prb_symbol[last + 1] == prb_symbol[middle])
            last++;
        last--;
        $display("two-offset 16-layer PRBs %0d to %0d: %0.2f cycles each", first, last, rate(first, last));
        $display("over PRBs %0d to %0d with symbol ends: %0.2f cycles each", outputs_seen / 4,
                 outputs_seen * 3 / 4, rate(outputs_seen / 4, outputs_seen * 3 / 4));
        $display("FIGURE prb_cycles %0d", $rtoi(rate(first, last) + 0.5));
        $display("FIGURE lanes %0d", lanes);
    endtask

    // Compute reset in mid-traffic, descriptors running ahead
    task automatic run_compute_reset();
        logic [15:0] counts [5];
        int reset_beat;
        load_case(case_list, 1'b1);
        prepare_case();
        phase = "setup";
        write_shift(case_shift);
        wait_exchange();
        if (!$value$plusargs("reset_beat=%d", reset_beat))
            reset_beat = antenna_count * 2 / 5;
        phase = "traffic";
        traffic_on = 1'b1;
        while (antenna_next < reset_beat)
            @(posedge clk);

        // Status must be moving before the reset
        ring_read(MISMATCH_ADDRESS + 8'd4, counts[4]);
        if (counts[4] == 0)
            fail($sformatf("prb_count reads 0 with %0d PRBs out", outputs_seen));

        if (descriptor_next >= descriptor_symbol_start[descriptor_symbols - 1])
            fail("reset too late, no descriptor symbol starts after it");

        phase = "reset";
        after_reset = 1'b1;
        subsequence = 1'b1;
        pulse_compute_reset();
        phase = "after reset";
        $display("reset at antenna beat %0d, descriptor beat %0d, with %0d PRBs out", antenna_next,
                 descriptor_next, next_expected);
        finish_case();
        if (realign_prb < 0 || realign_prb >= prb_total)
            fail("no symbol realigned after the reset");
        $display("realigned at expected PRB %0d after %0d symbol drops; %0d PRBs out after the reset",
                 realign_prb, realign_drops, outputs_after_reset);

        read_counts(counts);
        if (counts[4] != 16'(outputs_after_reset) || counts[1] != 16'(realign_drops)
            || counts[0] != 0 || counts[2] != 0 || counts[3] != 0)
            fail($sformatf("status reads %s after the reset, expected %0d symbol drops and %0d PRBs",
                           counts_text(counts), realign_drops, outputs_after_reset));
    endtask

    // Ring reset in mid-traffic while layer_tready is low
    task automatic run_ring_reset();
        logic [15:0] value;
        int exchange_cycles;
        load_case(case_list);
        prepare_case();
        compute_alternate(0);
        phase = "setup";
        write_shift(case_shift);
        wait_exchange();
        phase = "traffic";
        traffic_on = 1'b1;
        wait_outputs(4);
        stall_output();

        // A read in flight when the pin falls
        phase = "ring reset";
        switch_deadline = 32'h7fff_ffff;
        either_shift = 1'b1;
        ring_push(1'b1, 1'b1, 16'(SHIFT_ADDRESS), 0);
        ring_push(1'b1, 1'b1, 16'h0000, 0);
        ring_reset(RESET_HOLD);
        ring_drain();
        ring_idle(RESET_CYCLES);
        ring_drain();
        ring_read(SHIFT_ADDRESS, value);
        if (value != 0)
            fail($sformatf("shift reads %0d after the ring reset", value));
        clock_cycles(20);
        layer_hold = 1'b0;

        // The output buffer's 21 PRBs were made before the change, and after
        // them come one exchange, one PRB in progress and the one behind it
        exchange_cycles = int'($ceil(EXCHANGE_WAIT * 10.0 / period_ns));
        switch_deadline = cycle + exchange_cycles + 21 * 48 + 400;

        phase = "after ring reset";
        finish_case();
        if (!switched || prb_end_cycle[outputs_seen - 1] <= switch_deadline)
            fail("case ended before the default shift could be seen");
        check_counts();
    endtask

    // Compute reset while layer_tready is low, the same case again, then a
    // one-cycle reset with beats held in the antenna port
    task automatic run_reset_stall();
        load_case(case_list);
        prepare_case();
        phase = "setup";
        write_shift(case_shift);
        wait_exchange();
        phase = "traffic";
        traffic_on = 1'b1;
        wait_outputs(2);
        stall_output();

        phase = "reset while stalled";
        traffic_on = 1'b0;
        pulse_compute_reset();
        layer_quiet = 1'b1;
        clock_cycles(200);
        layer_hold = 1'b0;
        clock_cycles(200);
        layer_quiet = 1'b0;

        phase = "again";
        prepare_case();
        play_case();
        check_counts();

        short_reset_with_held_beats();
    endtask

    // A compute reset that spans a single clk edge must clear the beats the
    // antenna port has already taken. We send one-beat symbols and no
    // descriptors until the window is full and the port holds beats that
    // each carry tlast. A beat kept over the reset would end the reset
    // discard early, and the one-beat symbol sent after the reset would then
    // count as a short PRB.
    task automatic short_reset_with_held_beats();
        logic [15:0] counts [5];
        int held = 0;
        int taken;
        int budget = 2000;
        phase = "short reset";
        pulse_compute_reset();
        for (int i = 0; i < 64; i++)
            antenna_beats[i] = {3'b000, 1'b1, 4'(i), 128'(junk(0))};
        antenna_count = 64;
        prepare_case();
        descriptor_limit = 0;
        traffic_on = 1'b1;
        while (held < 20) begin
            if (budget == 0)
                fail($sformatf("antenna_tready still high after %0d one-beat symbols", antenna_next));
            budget--;
            held = antenna_offer && !antenna_tready ? held + 1 : 0;
            @(posedge clk);
        end
        traffic_on = 1'b0;
        antenna_offer = 1'b0;
        taken = antenna_next;
        clock_cycles(2);

        compute_reset_request = 1'b1;
        @(posedge clk);
        compute_reset_request = 1'b0;
        clock_cycles(20);

        antenna_limit = antenna_next + 1;
        traffic_on = 1'b1;
        budget = 200;
        while (antenna_next < antenna_limit) begin
            if (budget == 0)
                fail("one-beat symbol not taken after the one-cycle reset");
            budget--;
            @(posedge clk);
        end
        traffic_on = 1'b0;
        clock_cycles(20);
        read_counts(counts);
        foreach (counts[i])
            if (counts[i] != 0)
                fail($sformatf("status reads %s after a one-cycle reset with %0d beats taken before it",
                               counts_text(counts), taken));
    endtask

    // A stream of one-offset, one-layer PRBs in symbols of 273, long enough
    // (+prbs=N, 33,033 by default, 121 whole symbols) for prb_count to pass
    // 32,768 and set its bit 15. Every PRB is checked, and so are all five
    // counts at the end. It takes about 48 cycles a PRB, 1.6 million cycles
    // in all, so it is not one of the runs in design.json.
    task automatic run_prb_count();
        logic [15:0] counts [5];
        logic [15:0] expected [5];
        logic [127:0] descriptor;
        int prbs = 33033;
        int shift = 2;
        void'($value$plusargs("prbs=%d", prbs));
        if (prbs < 1)
            fail("bad +prbs");
        phase = "setup";
        case_name = "generated";

        // Reset discard beats, then the variants
        antenna_beats[0] = {3'b000, 1'b1, 4'(draw(0)), 128'(junk(0))};
        descriptor_beats[0] = {3'b000, 1'b1, 128'(junk(1))};
        for (int v = 0; v < STREAM_VARIANTS; v++) begin
            for (int b = 0; b < 48; b++)
                antenna_beats[1 + 48 * v + b] = {8'h00, 128'(junk(0))};
            descriptor = '0;
            descriptor[4:0] = 5'd1;
            descriptor[7:6] = 2'(v);
            descriptor[9:8] = 2'(3 - v);
            descriptor[35:32] = 4'(draw(1));
            descriptor_beats[1 + v] = {4'h0, descriptor};
            compute_prb(1 + 48 * v, descriptor, shift, 3 * v);
        end
        antenna_count = 1 + 48 * prbs;
        descriptor_count = 1 + prbs;
        expected_count = 3 * prbs;
        prb_total = prbs;
        part_count = 1;
        prepare_case();
        write_shift(shift);
        wait_exchange();
        stream_prbs = prbs;

        phase = "stream";
        traffic_on = 1'b1;
        wait_prbs(prbs);
        if (antenna_next != antenna_count || descriptor_next != descriptor_count)
            fail($sformatf("inputs not all taken: %s", progress()));
        clock_cycles(300);
        if (out_length != 0)
            fail($sformatf("%0d layer beats out after the last PRB", out_length));
        traffic_on = 1'b0;

        read_counts(counts);
        expected = '{16'd0, 16'd0, 16'd0, 16'd0, 16'(prbs)};
        if (counts != expected)
            fail($sformatf("status reads %s after a stream of %0d PRBs, expected %s", counts_text(counts), prbs,
                           counts_text(expected)));
        $display("%0d PRBs out in %0d cycles, prb_count reads %0d (%h)", prbs, cycle, counts[4], counts[4]);
    endtask

    // More one-descriptor symbols than symbol_drop_count can count. A PRB of
    // symbol 0 waits at the head, and every descriptor symbol is 12, which
    // is older, so rule 2 drops each of them.
    task automatic run_symbol_drops(input int drops);
        logic [15:0] counts [5];
        logic [15:0] expected [5];
        int budget = 6 * drops + 4000;
        phase = "symbol drops";
        case_name = "generated";
        pulse_compute_reset();

        antenna_beats[0] = {3'b000, 1'b1, 4'(draw(0)), 128'(junk(0))};
        for (int i = 1; i <= 48; i++)
            antenna_beats[i] = {3'b000, i == 48, 4'd0, 128'd0};
        descriptor_beats[0] = {3'b000, 1'b1, 128'(junk(1))};
        generated_descriptor = '0;
        generated_descriptor[4:0] = 5'd1;
        generated_descriptor[19:16] = 4'd12;
        antenna_count = 49;
        descriptor_count = drops + 1;
        prb_total = 0;
        part_count = 1;
        prepare_case();
        descriptors_generated = 1'b1;
        traffic_on = 1'b1;
        while (descriptor_next < descriptor_count || antenna_next < antenna_count) begin
            if (budget == 0)
                fail($sformatf("timeout with %0d of %0d descriptors taken", descriptor_next, descriptor_count));
            budget--;
            @(posedge clk);
        end

        // Up to 66 descriptors are still inside, at about four cycles a drop
        clock_cycles(2000);
        traffic_on = 1'b0;
        descriptors_generated = 1'b0;
        read_counts(counts);
        expected = '{16'd0, drops > 65535 ? 16'hffff : 16'(drops), 16'd0, 16'd0, 16'd0};
        if (counts != expected)
            fail($sformatf("status reads %s after %0d symbol drops, expected %s", counts_text(counts), drops,
                           counts_text(expected)));
        $display("%0d symbol drops read as %0d", drops, counts[1]);
    endtask

    // Transfers offered in the first cycle after each reset ends
    task automatic run_first_cycle();
        logic [15:0] words [4];
        bit out_valid [4];
        logic [15:0] out_words [4];
        logic [15:0] value;
        int tag;
        run_case(case_list, 1'b0);

        phase = "compute reset";
        prepare_case();
        @(posedge clk);
        compute_reset_request = 1'b1;
        clock_cycles(RESET_HOLD);
        compute_reset_request = 1'b0;
        traffic_on = 1'b1;
        if (part_count > 1)
            fail("first_cycle needs a case of one part");
        finish_case();
        check_counts();

        // A write in the first ring cycle after the reset is never acted on
        phase = "ring reset";
        ring_drain();
        ring_reset(RESET_HOLD);
        tag = new_tag();
        ring_push(1'b1, 1'b1, WRITE | 16'(SHIFT_ADDRESS), tag);
        ring_push(1'b1, 1'b1, 16'h0006, 0);
        ring_idle(RESET_CYCLES + 2);
        words[0] = 16'(SHIFT_ADDRESS);
        words[1] = 16'h0000;
        ring_run(2, words, out_valid, out_words);
        for (int i = 0; i < 2; i++)
            if (ring_out_valid_history[history_index(tag_cycle[tag] + RING_LATENCY + i)])
                fail("ring word sent in the first cycle after the ring reset was passed on");
        if (!out_valid[0] || !out_valid[1] || out_words[0] != (words[0] | DONE))
            fail("ring read after the first message not acted on");
        if (out_words[1] != 0)
            fail($sformatf("shift reads %0d, so the write in the first cycle after reset acted",
                           out_words[1]));
        // A run that starts in the first cycle and outlasts the reset
        // synchronizer is dropped whole, because no idle cycle came before it
        write_shift(7);
        ring_reset(RESET_HOLD);
        for (int i = 0; i < 12; i++)
            ring_push(1'b1, 1'b1, i % 2 == 0 ? WRITE | 16'(SHIFT_ADDRESS) : 16'h0005, 0);
        ring_idle(RESET_CYCLES + 2);
        ring_read(SHIFT_ADDRESS, value);
        if (value != 0)
            fail($sformatf("shift reads %0d after a ring reset and a run with no idle before it", value));
    endtask

    // Ring messages that must pass and those that must act
    task automatic run_ring();
        logic [15:0] words [4];
        bit out_valid [4];
        logic [15:0] out_words [4];
        logic [15:0] value;
        logic [15:0] counts [5];
        phase = "ring";

        write_shift(3);

        // Hop 1 passes with hop 0 and acts nowhere
        words[0] = 16'h1000 | WRITE | 16'(SHIFT_ADDRESS);
        words[1] = 16'h0006;
        ring_run(2, words, out_valid, out_words);
        if (!out_valid[0] || !out_valid[1] || out_words[0] != (WRITE | 16'(SHIFT_ADDRESS))
            || out_words[1] != 16'h0006)
            fail($sformatf("hop 1 write came out as %h %h", out_words[0], out_words[1]));
        words[0] = 16'hf000 | 16'(SHIFT_ADDRESS);
        words[1] = 16'h1234;
        ring_run(2, words, out_valid, out_words);
        if (!out_valid[0] || !out_valid[1] || out_words[0] != 16'he000 || out_words[1] != 16'h1234)
            fail($sformatf("hop 15 read came out as %h %h", out_words[0], out_words[1]));

        // Done passes unchanged
        words[0] = DONE | WRITE | 16'(SHIFT_ADDRESS);
        words[1] = 16'h0005;
        ring_run(2, words, out_valid, out_words);
        if (!out_valid[0] || !out_valid[1] || out_words[0] != words[0] || out_words[1] != words[1])
            fail("message with done set was changed");

        // Runs of one and three words pass unchanged
        words[0] = WRITE | 16'(SHIFT_ADDRESS);
        words[1] = 16'h0001;
        words[2] = 16'h0002;
        ring_run(3, words, out_valid, out_words);
        for (int i = 0; i < 3; i++)
            if (!out_valid[i] || out_words[i] != words[i])
                fail("three-word run was changed");
        ring_run(1, words, out_valid, out_words);
        if (!out_valid[0] || out_words[0] != words[0])
            fail("one-word run was changed");
        ring_read(SHIFT_ADDRESS, value);
        if (value != 3)
            fail($sformatf("shift reads %0d after messages that must not act", value));

        // Messages with one idle cycle between them
        ring_push(1'b1, 1'b1, WRITE | 16'(SHIFT_ADDRESS), 0);
        ring_push(1'b1, 1'b1, 16'h0002, 0);
        ring_push(1'b1, 1'b0, 16'h0000, 0);
        ring_push(1'b1, 1'b1, WRITE | 16'(SHIFT_ADDRESS), 0);
        ring_push(1'b1, 1'b1, 16'h0004, 0);
        ring_idle(1);
        ring_read(SHIFT_ADDRESS, value);
        if (value != 4)
            fail($sformatf("shift reads %0d after back-to-back writes", value));

        // Only bits 2:0 of the shift are held
        ring_write(SHIFT_ADDRESS, 16'hfff9);
        ring_read(SHIFT_ADDRESS, value);
        if (value != 1)
            fail($sformatf("shift reads %h after writing fff9", value));

        // Read-only and unused addresses ignore writes
        ring_write(MISMATCH_ADDRESS + 8'd4, 16'hbeef);
        ring_write(8'h01, 16'hbeef);
        ring_read(8'h01, value);
        if (value != 0)
            fail($sformatf("unused address 01 reads %h", value));
        ring_read(8'hff, value);
        if (value != 0)
            fail($sformatf("unused address ff reads %h", value));
        ring_read(8'h15, value);
        if (value != 0)
            fail($sformatf("unused address 15 reads %h", value));
        read_counts(counts);
        foreach (counts[i])
            if (counts[i] != 0)
                fail($sformatf("status reads %s with no traffic", counts_text(counts)));
    endtask

    initial begin
        string text;
        int drops;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_list));
        void'($value$plusargs("lanes=%d", lanes));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("watchdog_us=%s", text))
            watchdog_us = text.atoreal();
        if ($value$plusargs("period_ns=%s", text))
            period_ns = text.atoreal();
        if (period_ns < 0.1 || period_ns > 100.0 || lanes < 1)
            fail("bad +period_ns or +lanes");
        random_state[0] = 32'h9e3779b9 ^ 32'(seed);
        random_state[1] = 32'h85ebca6b ^ (32'(seed) << 8);
        random_state[2] = 32'hc2b2ae35 ^ (32'(seed) << 16);
        random_state[3] = 32'h27d4eb2f ^ (32'(seed) << 24);
        for (int i = 0; i < 4; i++)
            void'(draw(i));
        settings_ready = 1'b1;

        power_up();
        case (test_name)
            "directed": run_directed();
            "stalls": begin
                antenna_gap = 30;
                descriptor_gap = 50;
                layer_gap = 40;
                run_directed();
            end
            "rate": run_rate();
            "workload": run_workload();
            "compute_reset": run_compute_reset();
            "ring_reset": run_ring_reset();
            "reset_stall": run_reset_stall();
            "first_cycle": run_first_cycle();
            "ring": run_ring();
            "prb_count": run_prb_count();
            default: fail({"unknown +test=", test_name});
        endcase
        if ($value$plusargs("symbol_drops=%d", drops))
            run_symbol_drops(drops);

        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
