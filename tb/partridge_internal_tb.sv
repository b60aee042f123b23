// partridge_tb with monitors and faults inside the RTL, which a netlist run cannot have
`timescale 1ns/1ps

// The macros leave a read and a write of one address in one cycle undefined
module same_address_check (
    input wire       clock,
    input wire       write_en,
    input wire [7:0] write_addr,
    input wire       read_en,
    input wire [7:0] read_addr,
    input wire       bist_en,
    input wire       bist_write,
    input wire       bist_read
);

    longint both_ports;

    initial both_ports = 0;

    always @(posedge clock) begin
        if (bist_en ? bist_write && bist_read : write_en && read_en && write_addr == read_addr) begin
            $display("BENCH FAIL read and write of address %02h in one cycle at %m (at %0.3f ns)",
                     bist_en ? 8'hxx : read_addr, $realtime);
            $fatal(1);
        end
        if (!bist_en && write_en && read_en)
            both_ports++;
    end

endmodule

bind sram_2p_256x16 same_address_check u_same_address_check (
    .clock      (write_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read)
);

module partridge_internal_tb;

    partridge_tb bench ();

    // Faults for BIST
    // Bit 5 of the macro read data is held at 1 in every macro that +bist_fail names, for the
    // first march only, so the replay after it runs on good memories.
    task automatic plant(input logic [11:0] macros, input bit on);
        if (macros[0])
            if (on) force bench.dut.u_core.g_bank_x[0].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_x[0].u_bank.u_sram.macro_read_data[5];
        if (macros[1])
            if (on) force bench.dut.u_core.g_bank_x[1].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_x[1].u_bank.u_sram.macro_read_data[5];
        if (macros[2])
            if (on) force bench.dut.u_core.g_bank_x[2].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_x[2].u_bank.u_sram.macro_read_data[5];
        if (macros[3])
            if (on) force bench.dut.u_core.g_bank_x[3].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_x[3].u_bank.u_sram.macro_read_data[5];
        if (macros[4])
            if (on) force bench.dut.u_core.g_bank_y[0].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_y[0].u_bank.u_sram.macro_read_data[5];
        if (macros[5])
            if (on) force bench.dut.u_core.g_bank_y[1].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_y[1].u_bank.u_sram.macro_read_data[5];
        if (macros[6])
            if (on) force bench.dut.u_core.g_bank_y[2].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_y[2].u_bank.u_sram.macro_read_data[5];
        if (macros[7])
            if (on) force bench.dut.u_core.g_bank_y[3].u_bank.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.g_bank_y[3].u_bank.u_sram.macro_read_data[5];
        if (macros[8])
            if (on) force bench.dut.u_core.u_fifo_x.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.u_fifo_x.u_sram.macro_read_data[5];
        if (macros[9])
            if (on) force bench.dut.u_core.u_fifo_y.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.u_fifo_y.u_sram.macro_read_data[5];
        if (macros[10])
            if (on) force bench.dut.u_core.u_list_x.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.u_list_x.u_sram.macro_read_data[5];
        if (macros[11])
            if (on) force bench.dut.u_core.u_list_y.u_sram.macro_read_data[5] = 1'b1;
            else release bench.dut.u_core.u_list_y.u_sram.macro_read_data[5];
    endtask

    initial begin
        logic [11:0] macros;
        if ($value$plusargs("bist_fail=%h", macros) && macros != 0) begin
            wait (bench.dut.u_core.u_mbist.active_q === 1'b1);
            plant(macros, 1);
            wait (bench.dut.u_core.u_mbist.active_q === 1'b0);
            plant(macros, 0);
            $display("[%0.1f us] faults planted in macros %h for the first march", $realtime / 1000.0, macros);
        end
    end

    // Cycles in which each bank macro served a read and a write of different addresses
    final
        $display("bank macros with both ports active: X %0d %0d %0d %0d, Y %0d %0d %0d %0d cycles",
                 bench.dut.u_core.g_bank_x[0].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_x[1].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_x[2].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_x[3].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_y[0].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_y[1].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_y[2].u_bank.u_sram.u_same_address_check.both_ports,
                 bench.dut.u_core.g_bank_y[3].u_bank.u_sram.u_same_address_check.both_ports);

endmodule
