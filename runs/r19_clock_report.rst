======================================
R19 Clock Report of the Final Database
======================================

The report below is the output of ``make clock-report`` (script
scripts/clock_report.py, arrivals from flow/clock_arrivals.tcl in one
session a corner) on run R19's final database, as ``make signoff`` printed
it in the fresh clone at commit 1bbfe84. Insertion is the latest late
arrival at each SRAM clock pin, in the port register group and over all
registers, skew the spread from that pin or group to every register, and
lead the time by which the pin comes before the register mean. The row of
all registers is new in this run, since the insertion limit holds for
every register (R18's report judged the SRAMs and the port group only).

Of the 19,059 flops outside the port group, 4,333 arrive after 350 ps on
their late arrival at SS, 949 of them in the CSN file. The latest is
``ftx_data[218]`` at 375.1 ps, an FC transmit data register in the port
strip on a clone of its clock gate. Synthesis names the registers that
drive output ports after the port, so the report counts them among the
flops and not in the port group, which holds the 1,078 registers under
``u_port_*``.

::

   corner  clock pin                                       insertion    skew    lead
   slow    u_binder.g_bank[0].u_sram_ctx.u_ram                 332.4    35.7     8.6
   slow    u_binder.g_bank[1].u_sram_ctx.u_ram                 342.6    28.4     1.2
   slow    u_binder.g_bank[2].u_sram_ctx.u_ram                 340.7    28.4     1.3
   slow    u_binder.g_bank[3].u_sram_ctx.u_ram                 326.3    43.1    16.0
   slow    u_binder.g_bank[4].u_sram_ctx.u_ram                 346.4    24.0    -4.1
   slow    u_binder.g_bank[5].u_sram_ctx.u_ram                 347.4    23.6    -3.7
   slow    u_binder.g_bank[6].u_sram_ctx.u_ram                 328.6    39.7    12.6
   slow    u_binder.g_bank[7].u_sram_ctx.u_ram                 328.2    41.0    13.9
   slow    u_coalesce.u_sram_coal.u_ram                        329.7    39.5    12.4
   slow    u_fetch.g_entry[0].u_sram_entry.u_ram               335.3    34.5     7.3
   slow    u_fetch.g_entry[1].u_sram_entry.u_ram               334.0    35.4     8.3
   slow    u_fetch.g_entry[2].u_sram_entry.u_ram               330.1    39.5    12.4
   slow    u_fetch.g_entry[3].u_sram_entry.u_ram               332.0    37.2    10.1
   slow    u_state.u_sram_base.u_ram                           325.7    41.9    14.7
   slow    u_state.u_sram_cq.u_ram                             328.7    40.5    13.3
   slow    u_state.u_sram_sq.u_ram                             329.3    39.8    12.7
   slow    u_writer.u_sram_staging.u_ram                       330.3    38.4    11.3
   slow    port registers (1078)                               361.4    41.8    -0.4
   slow    all registers (20137)                               375.1    47.0     0.0
   fast    u_binder.g_bank[0].u_sram_ctx.u_ram                 245.3    32.5   -16.7
   fast    u_binder.g_bank[1].u_sram_ctx.u_ram                 243.8    29.8   -13.9
   fast    u_binder.g_bank[2].u_sram_ctx.u_ram                 252.3    39.2   -23.4
   fast    u_binder.g_bank[3].u_sram_ctx.u_ram                 222.6    22.4     5.6
   fast    u_binder.g_bank[4].u_sram_ctx.u_ram                 259.8    46.0   -30.2
   fast    u_binder.g_bank[5].u_sram_ctx.u_ram                 246.2    32.4   -16.6
   fast    u_binder.g_bank[6].u_sram_ctx.u_ram                 232.3    20.1    -4.3
   fast    u_binder.g_bank[7].u_sram_ctx.u_ram                 230.7    18.2    -2.4
   fast    u_coalesce.u_sram_coal.u_ram                        223.8    21.1     4.2
   fast    u_fetch.g_entry[0].u_sram_entry.u_ram               222.4    22.7     5.8
   fast    u_fetch.g_entry[1].u_sram_entry.u_ram               225.5    19.5     2.6
   fast    u_fetch.g_entry[2].u_sram_entry.u_ram               223.7    21.7     4.8
   fast    u_fetch.g_entry[3].u_sram_entry.u_ram               229.0    16.4    -0.6
   fast    u_state.u_sram_base.u_ram                           237.0    24.9    -9.1
   fast    u_state.u_sram_cq.u_ram                             217.1    27.4    10.6
   fast    u_state.u_sram_sq.u_ram                             224.6    20.0     3.1
   fast    u_writer.u_sram_staging.u_ram                       233.1    20.6    -4.7
   fast    port registers (1078)                               241.2    29.1     0.2
   fast    all registers (20137)                               248.2    32.7     0.0
   slow: 20154 clock pins, register arrival mean 321.4 ps, spread 47.0 ps
   fast: 20154 clock pins, register arrival mean 214.5 ps, spread 32.7 ps
   limits: insertion 350 ps, skew 80 ps (times in ps, lead before the register mean)
   FAIL slow: port registers (1078) insertion 361.4 ps over 350
   FAIL slow: all registers (20137) insertion 375.1 ps over 350
   clock_report: 2 misses
