`timescale 1ns/1ps

// Checks inside amalthea_ulbf, bound to its RTL modules. Sign-off builds the
// bench from the files that design.json names, and this file is not one of
// them: a sign-off bench stays at the ports, and it also runs on flat
// netlists, where none of these modules exists. The project's own RTL builds
// of the bench (tests/run_lanes.sh and tests/check_demos.py) add this file.
//
// Each check starts at the first reset of its unit, before which the
// registers hold no defined state. A check that fails prints BENCH FAIL with
// its reason and ends the run. The census at the end fails the run when fewer
// checks are bound than this file binds, so that a renamed module or instance
// cannot switch a check off unseen.

package amalthea_ulbf_checks;

    int bound = 0;
    bit failed = 1'b0;

    // The first failure ends the run; others in the same step stay silent
    function automatic void fail(string reason);
        if (!failed)
            $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
        failed = 1'b1;
        $finish;
    endfunction

endpackage

// Chip enable of one SRAM. It must be low while scan_en is high. In a cycle
// with the enable high and no write, the read word must be taken in the next
// cycle (used), unless the unit's reset cuts the read short.
module amalthea_ulbf_sram_check (
    input wire clk,
    input wire scan_en,
    input wire chip_enable,
    input wire write,
    input wire used,
    input wire reset
);

    bit armed = 1'b0;
    bit read_pending = 1'b0;

    initial
        amalthea_ulbf_checks::bound++;

    always @(posedge clk) begin
        if (scan_en && chip_enable)
            amalthea_ulbf_checks::fail($sformatf("%m: chip enable high while scan_en is high"));
        if (armed && read_pending && !used && !reset)
            amalthea_ulbf_checks::fail($sformatf("%m: SRAM read whose word is not taken in the next cycle"));
        read_pending = chip_enable && !write && !reset;
        armed |= reset;
    end

endmodule

// Read port of one descriptor register file. Its output holds the word read
// until the next read, so a read is used when the head register takes the
// word before the next read, or a reset discards it.
module amalthea_ulbf_register_file_check (
    input wire clk,
    input wire scan_en,
    input wire write_enable,
    input wire read_enable,
    input wire head_load,
    input wire reset
);

    bit armed = 1'b0;
    bit word_pending = 1'b0;

    initial
        amalthea_ulbf_checks::bound++;

    always @(posedge clk) begin
        if (scan_en && (write_enable || read_enable))
            amalthea_ulbf_checks::fail($sformatf("%m: register file enable high while scan_en is high"));
        if (reset) begin
            armed = 1'b1;
            word_pending = 1'b0;
        end else if (armed) begin
            if (head_load)
                word_pending = 1'b0;
            if (read_enable) begin
                if (word_pending)
                    amalthea_ulbf_checks::fail($sformatf("%m: register file read again before its word was taken"));
                word_pending = 1'b1;
            end
        end
    end

endmodule

// Read schedule of the row scheduler, as the Amalthea-ULBF block
// specification states it (Transform): rows are read in the order RE, pass,
// row m, each in the cycle whose group of LANES elements takes its first
// element. The stream does not pause inside a PRB, so row m of an RE-pass is
// read floor((p + 4m) / LANES) cycles after its row 0, where p < LANES is the
// place of the pass's first element in its group, and the PRB's next RE-pass
// starts floor((p + 16) / LANES) cycles after it. At LANES = 4, p is 0, and
// one row is read a cycle. At LANES = 5 the last row of a PRB may be read one
// cycle early, beside the row before it.
//
// A row's place follows from its SRAM and address (same specification, Input
// windows): row q = 48*slot + 4*r + m of a half is in SRAM q mod 2 at address
// q div 2.
module amalthea_ulbf_schedule_check #(
    parameter LANES = 4
) (
    input wire       clk,
    input wire       reset,
    input wire       read_half,
    input wire       read_even,
    input wire [7:0] read_address_even,
    input wire       read_odd,
    input wire [7:0] read_address_odd
);

    bit armed = 1'b0;
    int cycle = 0;

    // The open RE-pass: its row last read, the cycle of its row 0 and the
    // places p that agree with its reads so far, one bit each; then the
    // passes read of its RE and the PRB's pass count, 0 until RE 1 starts
    bit open = 1'b0;
    bit pass_half;
    int pass_slot;
    int pass_re;
    int pass_row;
    int pass_start;
    int places;
    int re_reads;
    int prb_passes;

    initial
        amalthea_ulbf_checks::bound++;

    // Places p that put row m (m = 4: the next pass's row 0) d cycles after
    // row 0, or with early set also d + 1 cycles after
    function automatic int agreeing(int m, int d, bit early);
        int kept = 0;
        for (int p = 0; p < LANES; p++)
            if ((p + 4 * m) / LANES == d || (early && (p + 4 * m) / LANES == d + 1))
                kept |= 1 << p;
        return places & kept;
    endfunction

    function automatic string row_text(bit half, int slot, int re, int m);
        return $sformatf("half %0d slot %0d RE %0d row %0d", half, slot, re, m);
    endfunction

    function automatic void fail_row(bit half, int slot, int re, int m, string reason);
        amalthea_ulbf_checks::fail($sformatf("%m: read of %s in cycle %0d, %s; %s", row_text(half, slot, re, m),
                                             cycle, reason,
                                             open ? $sformatf("the open pass reached %s, from cycle %0d",
                                                              row_text(pass_half, pass_slot, pass_re, pass_row),
                                                              pass_start)
                                                  : "no pass is open"));
    endfunction

    function automatic void take_row(bit half, logic [7:0] address, bit parity);
        int slot = int'(address) / 24;
        int re = (int'(address) % 24) / 2;
        int m = 2 * (int'(address) % 2) + int'(parity);
        bit last_of_prb;
        if (m != 0) begin
            if (!open || half != pass_half || slot != pass_slot || re != pass_re || m != pass_row + 1)
                fail_row(half, slot, re, m, "out of order");
            last_of_prb = re == 11 && prb_passes > 0 && re_reads == prb_passes;
            places = agreeing(m, cycle - pass_start, LANES == 5 && m == 3 && last_of_prb);
            if (places == 0)
                fail_row(half, slot, re, m, $sformatf("too early or late for its row 0 at LANES %0d", LANES));
            pass_row = m;
            return;
        end

        // Row 0 starts an RE-pass: the same RE again for pass 1, the next RE,
        // or RE 0 of a new PRB once the last one is read
        if (open && pass_row != 3)
            fail_row(half, slot, re, m, "before row 3 of the open pass");
        if (open && half == pass_half && slot == pass_slot && re == pass_re) begin
            if (re_reads != 1 || (prb_passes > 0 && prb_passes != 2))
                fail_row(half, slot, re, m, "one pass of the RE too many");
            if (agreeing(4, cycle - pass_start, 1'b0) == 0)
                fail_row(half, slot, re, m, "too early or late after the pass before");
            re_reads++;
        end else if (open && half == pass_half && slot == pass_slot && re == pass_re + 1) begin
            if (pass_re == 0)
                prb_passes = re_reads;
            else if (re_reads != prb_passes)
                fail_row(half, slot, re, m, $sformatf("after %0d passes of the RE before, in a PRB of %0d",
                                                      re_reads, prb_passes));
            if (agreeing(4, cycle - pass_start, 1'b0) == 0)
                fail_row(half, slot, re, m, "too early or late after the pass before");
            re_reads = 1;
        end else if (!open && re == 0) begin
            prb_passes = 0;
            re_reads = 1;
        end else
            fail_row(half, slot, re, m, "out of order");
        open = 1'b1;
        pass_half = half;
        pass_slot = slot;
        pass_re = re;
        pass_row = 0;
        pass_start = cycle;
        places = (1 << LANES) - 1;
    endfunction

    // Once a PRB's last row is read, the next row must be RE 0 of a PRB
    function automatic void close_if_done();
        if (open && pass_re == 11 && pass_row == 3 && prb_passes > 0 && re_reads == prb_passes)
            open = 1'b0;
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (reset) begin
            armed = 1'b1;
            open = 1'b0;
        end else if (armed) begin
            if (LANES <= 4 && read_even && read_odd)
                amalthea_ulbf_checks::fail($sformatf("%m: two rows read in cycle %0d at LANES %0d", cycle, LANES));
            // Two rows of one cycle are taken in stream order, the one that
            // continues the open pass first
            if (read_even && read_odd && open && pass_row != 3
                && 2 * (int'(read_address_odd) % 2) + 1 == pass_row + 1) begin
                take_row(read_half, read_address_odd, 1'b1);
                close_if_done();
                take_row(read_half, read_address_even, 1'b0);
            end else begin
                if (read_even) begin
                    take_row(read_half, read_address_even, 1'b0);
                    close_if_done();
                end
                if (read_odd)
                    take_row(read_half, read_address_odd, 1'b1);
            end
            close_if_done();
        end
    end

endmodule

// Fill marker of one sample queue. From the queue's reset on, the one-hot
// fill register must mark the first free entry, that is bit n when the queue
// holds n samples, counted from the pushes and pops at the queue's ports.
// Pops of an empty queue and pushes into a full one fail too.
module amalthea_ulbf_queue_check #(
    parameter DEPTH = 7
) (
    input wire           clk,
    input wire           reset,
    input wire [1:0]     push,
    input wire           pop,
    input wire [DEPTH:0] fill
);

    bit armed = 1'b0;
    int held = 0;

    initial
        amalthea_ulbf_checks::bound++;

    always @(posedge clk) begin
        if (reset) begin
            armed = 1'b1;
            held = 0;
        end else if (armed) begin
            if (fill !== (DEPTH + 1)'(1) << held)
                amalthea_ulbf_checks::fail($sformatf("%m: fill marker %b with %0d samples held", fill, held));
            if (push[0] !== push[1])
                amalthea_ulbf_checks::fail($sformatf("%m: push copies differ"));
            if (pop && held == 0)
                amalthea_ulbf_checks::fail($sformatf("%m: pop of an empty queue"));
            held = held + int'(push[1]) - int'(pop);
            if (held > DEPTH)
                amalthea_ulbf_checks::fail($sformatf("%m: push into a full queue"));
        end
    end

endmodule

// Census: every check below must be bound, once the design has elaborated
module amalthea_ulbf_check_census;

    // 4 window SRAMs, 4 output SRAMs, 2 register files, 1 scheduler, 4 queues
    localparam int EXPECTED = 15;

    initial begin
        #0.001;
        if (amalthea_ulbf_checks::bound != EXPECTED)
            amalthea_ulbf_checks::fail($sformatf("%0d internal checks bound, %0d expected",
                                                 amalthea_ulbf_checks::bound, EXPECTED));
        else
            $display("internal checks: %0d bound", amalthea_ulbf_checks::bound);
    end

endmodule

bind amalthea_ulbf_tb amalthea_ulbf_check_census census ();

// Input window: a read of SRAM x0 or x1 of a half is taken by the even or odd
// read data register, with the half select on that half, in the next cycle
bind ulbf_input_window amalthea_ulbf_sram_check check_a0 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_a0.chip_enable), .write (write_enable_a0),
    .used (read_even_ready && from_a[0]), .reset (reset_copy[1]));
bind ulbf_input_window amalthea_ulbf_sram_check check_a1 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_a1.chip_enable), .write (write_enable_a1),
    .used (read_odd_ready && from_a[SELECT_COPIES]), .reset (reset_copy[1]));
bind ulbf_input_window amalthea_ulbf_sram_check check_b0 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_b0.chip_enable), .write (write_enable_b0),
    .used (read_even_ready && from_b[0]), .reset (reset_copy[1]));
bind ulbf_input_window amalthea_ulbf_sram_check check_b1 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_b1.chip_enable), .write (write_enable_b1),
    .used (read_odd_ready && from_b[SELECT_COPIES]), .reset (reset_copy[1]));

// Output buffer: a read of SRAM b is captured by read lane b in the next cycle
bind ulbf_output_reorder amalthea_ulbf_sram_check check_0 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_0.chip_enable), .write (ram_write[0]),
    .used (lane_0.sampled_valid), .reset (lane_0.local_reset[2]));
bind ulbf_output_reorder amalthea_ulbf_sram_check check_1 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_1.chip_enable), .write (ram_write[1]),
    .used (lane_1.sampled_valid), .reset (lane_1.local_reset[2]));
bind ulbf_output_reorder amalthea_ulbf_sram_check check_2 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_2.chip_enable), .write (ram_write[2]),
    .used (lane_2.sampled_valid), .reset (lane_2.local_reset[2]));
bind ulbf_output_reorder amalthea_ulbf_sram_check check_3 (
    .clk (clk), .scan_en (scan_en), .chip_enable (ram_3.chip_enable), .write (ram_write[3]),
    .used (lane_3.sampled_valid), .reset (lane_3.local_reset[2]));

// Descriptor FIFO: both register files, each read taken by the head register
bind ulbf_descriptor_fifo amalthea_ulbf_register_file_check check_low (
    .clk (clk), .scan_en (scan_en), .write_enable (ram_low.write_enable), .read_enable (ram_low.read_enable),
    .head_load (head_load), .reset (reset_copy[3]));
bind ulbf_descriptor_fifo amalthea_ulbf_register_file_check check_high (
    .clk (clk), .scan_en (scan_en), .write_enable (ram_high.write_enable), .read_enable (ram_high.read_enable),
    .head_load (head_load), .reset (reset_copy[3]));

// Row scheduler's reads of the input window
bind ulbf_row_scheduler amalthea_ulbf_schedule_check #(.LANES (LANES)) check_schedule (
    .clk (clk), .reset (local_reset[0]), .read_half (window_read_half), .read_even (window_read_even),
    .read_address_even (window_read_address_even), .read_odd (window_read_odd),
    .read_address_odd (window_read_address_odd));

// Sample queues of the output buffer
bind ulbf_sample_queue amalthea_ulbf_queue_check #(.DEPTH (DEPTH)) check_fill (
    .clk (clk), .reset (local_reset), .push (push), .pop (pop), .fill (fill));
