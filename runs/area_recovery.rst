Area recovery in the power monitor
==================================

Where the area goes in release 1.2
----------------------------------

We read the routed layout and the synthesized netlist of release 1.2 (commit
``272f746``), the cell areas of the tt Liberty of the PDK, and the power of
every instance that sign-off reported for the workload at tt. The tables below
were printed by:

::

    python3 scripts/area_groups.py build/flow/results/sky130hd/rfpm/eco1/final.def \
        build/synth/rfpm.v build/signoff/rfpm/power/instances.tsv \
        /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
        --report build/signoff/rfpm/report.json

The script finds each unit by its instance path and classifies every cell from
the nets of the layout, in this order:

* Storage registers are the flops of the RTL registers named in each table.
  The other flops of a unit are pipeline registers, and its ``read_data`` or
  ``reg_rdata`` flops are read-back registers.
* Clock gates are all ``sdlclkp`` cells, the RTL gate and its layout copies
  (``_leafN``, ``_hN``), and each goes to the unit of most of its flop sinks.
  The commit and stage gates of ``u_sequencer`` therefore appear under the
  units whose registers they clock.
* Layout buffers (``rebuffer``, ``hold``, ``load_slew``, ``scan_enable_tree_``,
  port and SRAM pin drivers) are followed through further added buffers to the
  cells they reach, go to the unit of most of those, and are split by the pins
  reached (RESET_B or SET_B, SCD or SCE, else data). Every ``hold`` cell counts
  as a hold buffer.
* Logic restructured by the layout (``remap``) goes to the unit of its loads,
  or of its drivers when no load is in a unit, and is then classified like
  other logic.
* A read multiplexer is logic whose fan-in, traced back through logic to the
  flops, holds exactly one bit of one register from two or more channels. Its
  select logic (no storage behind it, every load a read multiplexer) is counted
  with it. It is put under read-back when all its paths end at ``read_data``.
* Register read-back is the other logic whose every path ends at a D pin of the
  read-back registers.
* Clock gate enables are logic whose paths end only at GATE or SCE pins of
  clock gates.
* Adders and compares are the rest of the logic that reaches a data pin of a
  flop, a macro or a port.
* Tie cells have no inputs. No cell of the five units was left for an other
  row.

The power of a unit is the sum over its cells, plus a share of each clock tree
buffer in proportion to the clock pins that the buffer reaches in the unit.
The instances sum to 137.77 mW. The remaining 54.0 mW of the 191.77 mW in the
sign-off report is the 6 mW per macro that the sign-off configuration adds for
the nine SRAM macros, so the shares below are of 191.77 mW.

.. list-table:: power_monitor (17,888 cells in synthesis)
   :header-rows: 1
   :widths: 34 9 12 30 25

   * - Group
     - Cells
     - Area (um2)
     - Flop masters
     - Reset or set pin
   * - storage: sub-block store
     - 4,160
     - 130,155
     - sdfrtp_1 (4,138), sdfrtp_2 (21), sdfrtp_4 (1)
     - RESET_B (4,160)
   * - storage: history
     - 3,072
     - 96,110
     - sdfrtp_1 (3,058), sdfrtp_2 (14)
     - RESET_B (3,072)
   * - storage: limits
     - 512
     - 17,298
     - sdfstp_1 (511), sdfstp_2 (1)
     - SET_B (512)
   * - storage: running sub-block sums
     - 416
     - 13,012
     - sdfrtp_1 (416)
     - RESET_B (416)
   * - storage: span
     - 88
     - 2,753
     - sdfrtp_1 (88)
     - RESET_B (88)
   * - pipeline registers
     - 671
     - 19,172
     - sdfxtp_1 (286), sdfxtp_2 (144), sdfrtp_1 (135), sdfrtp_2 (81), sdfrtp_4 (17), sdfxtp_4 (8)
     - none (438), RESET_B (233)
   * - read-back registers
     - 32
     - 1,002
     - sdfrtp_1 (31), sdfrtp_2 (1)
     - RESET_B (32)
   * - read multiplexers, to the datapath
     - 5,272
     - 44,627
     - 
     - 
   * - read multiplexers, to read-back
     - 341
     - 2,804
     - 
     - 
   * - adders and compares
     - 3,395
     - 33,095
     - 
     - 
   * - register read-back
     - 44
     - 305
     - 
     - 
   * - clock gate enables
     - 71
     - 561
     - 
     - 
   * - clock gate u_trip_path.u_power.g_channel[].u_block_gate
     - 908
     - 20,450
     - 
     - 
   * - clock gate u_trip_path.u_sequencer.g_channel[].u_commit_gate
     - 878
     - 19,774
     - 
     - 
   * - clock gate u_trip_path.u_sequencer.g_stage[].u_gate
     - 176
     - 3,964
     - 
     - 
   * - clock gate u_trip_path.u_power.g_channel[].u_forward_long_gate
     - 17
     - 383
     - 
     - 
   * - clock gate u_trip_path.u_power.g_channel[].u_forward_short_gate
     - 17
     - 383
     - 
     - 
   * - clock gate u_trip_path.u_power.g_channel[].u_reflected_long_gate
     - 17
     - 383
     - 
     - 
   * - clock gate u_trip_path.u_power.g_channel[].u_reflected_short_gate
     - 17
     - 383
     - 
     - 
   * - layout buffers, data
     - 2,779
     - 20,297
     - 
     - 
   * - layout buffers, scan
     - 1,064
     - 7,843
     - 
     - 
   * - layout buffers, reset pins
     - 709
     - 6,963
     - 
     - 
   * - layout buffers, hold
     - 734
     - 3,527
     - 
     - 
   * - tie cells
     - 12
     - 45
     - 
     - 
   * - total
     - 25,402
     - 445,287
     - 
     - 

.. list-table:: channel_status (4,857 cells in synthesis)
   :header-rows: 1
   :widths: 34 9 12 30 25

   * - Group
     - Cells
     - Area (um2)
     - Flop masters
     - Reset or set pin
   * - storage: snapshot
     - 1,384
     - 43,297
     - sdfrtp_1 (1,380), sdfrtp_2 (4)
     - RESET_B (1,384)
   * - storage: live status (latest)
     - 1,296
     - 40,548
     - sdfrtp_1 (1,291), sdfrtp_2 (4), sdfrtp_4 (1)
     - RESET_B (1,296)
   * - storage: SAMPLES counters
     - 256
     - 8,010
     - sdfrtp_1 (254), sdfrtp_2 (2)
     - RESET_B (256)
   * - storage: spacing
     - 72
     - 2,252
     - sdfrtp_1 (72)
     - RESET_B (72)
   * - read-back registers
     - 32
     - 1,002
     - sdfrtp_1 (31), sdfrtp_2 (1)
     - RESET_B (32)
   * - read multiplexers, to read-back
     - 1,085
     - 8,114
     - 
     - 
   * - read multiplexers, to the datapath
     - 202
     - 1,633
     - 
     - 
   * - adders and compares
     - 362
     - 2,100
     - 
     - 
   * - register read-back
     - 204
     - 1,420
     - 
     - 
   * - clock gate enables
     - 19
     - 99
     - 
     - 
   * - clock gate u_trip_path.u_sequencer.g_channel[].u_commit_gate
     - 397
     - 8,941
     - 
     - 
   * - clock gate u_trip_path.u_status.g_channel[].u_snapshot_gate
     - 359
     - 8,085
     - 
     - 
   * - layout buffers, data
     - 875
     - 5,315
     - 
     - 
   * - layout buffers, hold
     - 581
     - 2,972
     - 
     - 
   * - layout buffers, scan
     - 381
     - 2,815
     - 
     - 
   * - layout buffers, reset pins
     - 262
     - 2,441
     - 
     - 
   * - total
     - 7,767
     - 139,043
     - 
     - 

.. list-table:: cic_integrator (6,457 cells in synthesis)
   :header-rows: 1
   :widths: 34 9 12 30 25

   * - Group
     - Cells
     - Area (um2)
     - Flop masters
     - Reset or set pin
   * - storage: integrator stages
     - 2,368
     - 74,081
     - sdfrtp_1 (2,360), sdfrtp_2 (8)
     - RESET_B (2,368)
   * - storage: capture registers
     - 768
     - 20,184
     - sdfxtp_1 (764), sdfxtp_2 (4)
     - none (768)
   * - adders and compares
     - 3,285
     - 33,063
     - 
     - 
   * - clock gate u_filter_chain.chain[].u_integrator.u_low_gate
     - 51
     - 1,149
     - 
     - 
   * - clock gate u_filter_chain.chain[].u_integrator.u_high_gate
     - 49
     - 1,104
     - 
     - 
   * - layout buffers, scan
     - 370
     - 2,604
     - 
     - 
   * - layout buffers, reset pins
     - 207
     - 1,568
     - 
     - 
   * - layout buffers, data
     - 191
     - 1,147
     - 
     - 
   * - layout buffers, hold
     - 141
     - 569
     - 
     - 
   * - total
     - 7,430
     - 135,469
     - 
     - 

.. list-table:: command_delay (3,278 cells in synthesis)
   :header-rows: 1
   :widths: 34 9 12 30 25

   * - Group
     - Cells
     - Area (um2)
     - Flop masters
     - Reset or set pin
   * - storage: fetched and moved words
     - 816
     - 21,682
     - sdfxtp_1 (767), sdfrtp_1 (48), sdfxtp_2 (1)
     - none (768), RESET_B (48)
   * - storage: holding registers
     - 256
     - 8,015
     - sdfrtp_1 (252), sdfrtp_2 (3), sdfrtp_4 (1)
     - RESET_B (256)
   * - storage: macro port registers
     - 236
     - 7,345
     - sedfxtp_1 (95), sdfxtp_1 (89), sdfxtp_2 (28), sdfxtp_4 (11), sdfstp_1 (8), sedfxtp_2 (5)
     - none (228), SET_B (8)
   * - storage: frame copy
     - 256
     - 6,726
     - sdfxtp_1 (256)
     - none (256)
   * - storage: DELAY, BLANKING lead, pending
     - 75
     - 2,350
     - sdfrtp_1 (72), sdfrtp_2 (3)
     - RESET_B (75)
   * - storage: outputs to the trip path
     - 68
     - 2,160
     - sdfrtp_1 (56), sdfrtp_4 (7), sdfrtp_2 (5)
     - RESET_B (68)
   * - pipeline registers
     - 38
     - 1,033
     - sdfxtp_1 (28), sdfrtp_1 (6), sdfxtp_2 (4)
     - none (32), RESET_B (6)
   * - read-back registers
     - 32
     - 1,002
     - sdfrtp_1 (31), sdfrtp_2 (1)
     - RESET_B (32)
   * - read multiplexers, to the datapath
     - 294
     - 2,778
     - 
     - 
   * - read multiplexers, to read-back
     - 54
     - 407
     - 
     - 
   * - adders and compares
     - 1,023
     - 6,653
     - 
     - 
   * - register read-back
     - 10
     - 40
     - 
     - 
   * - clock gate enables
     - 23
     - 173
     - 
     - 
   * - clock gate u_command_delay.channel[].u_hold_gate
     - 60
     - 1,351
     - 
     - 
   * - clock gate u_command_delay.u_copy_gate
     - 37
     - 833
     - 
     - 
   * - clock gate u_command_delay.u_move_gate
     - 33
     - 743
     - 
     - 
   * - clock gate u_command_delay.u_fetch_even_gate
     - 25
     - 563
     - 
     - 
   * - clock gate u_command_delay.u_lead_fetch_odd_gate
     - 25
     - 563
     - 
     - 
   * - clock gate u_command_delay.u_fetch_odd_gate
     - 24
     - 541
     - 
     - 
   * - clock gate u_command_delay.u_lead_fetch_even_gate
     - 23
     - 518
     - 
     - 
   * - clock gate u_command_delay.u_decide_gate
     - 11
     - 248
     - 
     - 
   * - clock gate u_command_delay.channel[].u_delay_gate
     - 9
     - 203
     - 
     - 
   * - clock gate u_command_delay.u_lead_gate
     - 1
     - 23
     - 
     - 
   * - layout buffers, data
     - 1,019
     - 6,805
     - 
     - 
   * - layout buffers, scan
     - 232
     - 1,864
     - 
     - 
   * - layout buffers, hold
     - 282
     - 1,180
     - 
     - 
   * - layout buffers, reset pins
     - 54
     - 475
     - 
     - 
   * - tie cells
     - 62
     - 233
     - 
     - 
   * - total
     - 5,078
     - 76,506
     - 
     - 

.. list-table:: fir_mac (6,258 cells in synthesis)
   :header-rows: 1
   :widths: 34 9 12 30 25

   * - Group
     - Cells
     - Area (um2)
     - Flop masters
     - Reset or set pin
   * - storage: accumulators
     - 408
     - 10,797
     - sdfxtp_1 (349), sdfxtp_2 (58), sdfxtp_4 (1)
     - none (408)
   * - storage: partial products
     - 288
     - 7,610
     - sdfxtp_1 (254), sdfxtp_2 (34)
     - none (288)
   * - storage: coefficients
     - 192
     - 6,006
     - sdfrtp_1 (192)
     - RESET_B (192)
   * - storage: operand registers
     - 144
     - 3,914
     - sdfxtp_1 (88), sdfxtp_2 (32), sdfxtp_4 (24)
     - none (144)
   * - read multiplexers, to the datapath
     - 104
     - 965
     - 
     - 
   * - adders and compares
     - 5,052
     - 41,477
     - 
     - 
   * - clock gate enables
     - 27
     - 254
     - 
     - 
   * - clock gate u_filter_chain.mac[].u_fir_mac.u_mac_gate
     - 126
     - 2,838
     - 
     - 
   * - clock gate u_filter_chain.mac[].u_fir_mac.tap[].u_gate
     - 40
     - 901
     - 
     - 
   * - layout buffers, data
     - 795
     - 4,243
     - 
     - 
   * - layout buffers, scan
     - 163
     - 1,189
     - 
     - 
   * - layout buffers, reset pins
     - 23
     - 186
     - 
     - 
   * - layout buffers, hold
     - 41
     - 160
     - 
     - 
   * - total
     - 7,403
     - 80,538
     - 
     - 

.. list-table:: Clock gates and their sinks
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Unit
     - Gate
     - Gate cells (RTL and copies)
     - Flop sinks
     - Mean sinks per cell
   * - power_monitor
     - u_trip_path.u_power.g_channel[].u_block_gate
     - 908
     - 4,160
     - 4.6
   * - power_monitor
     - u_trip_path.u_sequencer.g_channel[].u_commit_gate
     - 878
     - 3,568
     - 4.1
   * - power_monitor
     - u_trip_path.u_sequencer.g_stage[].u_gate
     - 176
     - 683
     - 3.9
   * - power_monitor
     - u_trip_path.u_power.g_channel[].u_forward_long_gate
     - 17
     - 128
     - 7.5
   * - power_monitor
     - u_trip_path.u_power.g_channel[].u_forward_short_gate
     - 17
     - 128
     - 7.5
   * - power_monitor
     - u_trip_path.u_power.g_channel[].u_reflected_long_gate
     - 17
     - 128
     - 7.5
   * - power_monitor
     - u_trip_path.u_power.g_channel[].u_reflected_short_gate
     - 17
     - 128
     - 7.5
   * - power_monitor
     - all gates (flops on a gated clock 8,919, on the free clock 32)
     - 2,030
     - 8,923
     - 4.4
   * - channel_status
     - u_trip_path.u_sequencer.g_channel[].u_commit_gate
     - 397
     - 1,560
     - 3.9
   * - channel_status
     - u_trip_path.u_status.g_channel[].u_snapshot_gate
     - 359
     - 1,384
     - 3.9
   * - channel_status
     - all gates (flops on a gated clock 2,936, on the free clock 104)
     - 756
     - 2,944
     - 3.9
   * - cic_integrator
     - u_filter_chain.chain[].u_integrator.u_low_gate
     - 51
     - 384
     - 7.5
   * - cic_integrator
     - u_filter_chain.chain[].u_integrator.u_high_gate
     - 49
     - 384
     - 7.8
   * - cic_integrator
     - all gates (flops on a gated clock 768, on the free clock 2,368)
     - 100
     - 768
     - 7.7
   * - command_delay
     - u_command_delay.channel[].u_hold_gate
     - 60
     - 256
     - 4.3
   * - command_delay
     - u_command_delay.u_copy_gate
     - 37
     - 256
     - 6.9
   * - command_delay
     - u_command_delay.u_move_gate
     - 33
     - 272
     - 8.2
   * - command_delay
     - u_command_delay.u_fetch_even_gate
     - 25
     - 128
     - 5.1
   * - command_delay
     - u_command_delay.u_lead_fetch_odd_gate
     - 25
     - 128
     - 5.1
   * - command_delay
     - u_command_delay.u_fetch_odd_gate
     - 24
     - 128
     - 5.3
   * - command_delay
     - u_command_delay.u_lead_fetch_even_gate
     - 23
     - 128
     - 5.6
   * - command_delay
     - u_command_delay.u_decide_gate
     - 11
     - 68
     - 6.2
   * - command_delay
     - u_command_delay.channel[].u_delay_gate
     - 9
     - 64
     - 7.1
   * - command_delay
     - u_command_delay.u_lead_gate
     - 1
     - 3
     - 3.0
   * - command_delay
     - all gates (flops on a gated clock 1,431, on the free clock 346)
     - 248
     - 1,431
     - 5.8
   * - fir_mac
     - u_filter_chain.mac[].u_fir_mac.u_mac_gate
     - 126
     - 840
     - 6.7
   * - fir_mac
     - u_filter_chain.mac[].u_fir_mac.tap[].u_gate
     - 40
     - 192
     - 4.8
   * - fir_mac
     - all gates (flops on a gated clock 1,032, on the free clock 0)
     - 166
     - 1,032
     - 6.2

.. list-table:: Power at the workload, tt
   :header-rows: 1

   * - Unit
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
     - Of which clock tree (mW)
     - Share of 191.77 mW
   * - power_monitor
     - 10.22
     - 8.42
     - 0.23
     - 18.64
     - 11.83
     - 9.7%
   * - channel_status
     - 3.93
     - 3.01
     - 0.07
     - 6.94
     - 4.43
     - 3.6%
   * - cic_integrator
     - 15.33
     - 7.03
     - 0.06
     - 22.36
     - 5.58
     - 11.7%
   * - command_delay
     - 3.16
     - 2.08
     - 0.03
     - 5.24
     - 3.00
     - 2.7%
   * - fir_mac
     - 6.36
     - 5.49
     - 0.03
     - 11.85
     - 1.00
     - 6.2%

.. list-table:: Whole block by class
   :header-rows: 1
   :widths: 55 12 15 10

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - flops with reset or set
     - 16,975
     - 534,390
     - 44.4%
   * - flops without reset
     - 6,838
     - 181,555
     - 15.1%
   * - latches
     - 0
     - 0
     - 0.0%
   * - clock gates
     - 3,758
     - 84,636
     - 7.0%
   * - clock buffers
     - 1,618
     - 25,244
     - 2.1%
   * - timing-repair buffers (rebuffer*)
     - 11,907
     - 81,912
     - 6.8%
   * - hold buffers (hold*)
     - 2,543
     - 11,870
     - 1.0%
   * - scan-enable tree
     - 892
     - 6,497
     - 0.5%
   * - other layout buffers (load_slew*, input*, output*, sram_pin_driver*, antbuf*)
     - 781
     - 6,983
     - 0.6%
   * - logic restructured by the layout (remap*)
     - 1,358
     - 9,214
     - 0.8%
   * - antenna diodes
     - 390
     - 976
     - 0.1%
   * - logic
     - 32,039
     - 261,423
     - 21.7%
   * - total
     - 79,099
     - 1,204,701.65
     - 100.0%

The classes add to 1,204,701.65 um2, the cell area of the sign-off report,
with no difference. The nine macros are not standard cells and stand in no
table. The 26,019 cells outside the five units (327,858 um2) are the other
units, the clock tree and the diodes.

What stands out:

* The power monitor takes 445,287 um2, 37% of the cell area, and its storage
  alone 259,328 um2 in 8,248 flops. Every one of them has a reset or set pin
  (``sdfrtp_1`` of 31.28 um2, ``sdfstp_1`` of 33.78 um2 for the limits), where
  an ``sdfxtp_1`` takes 26.28 um2. Across the block, flops with a reset or set
  take 534,390 um2 against 181,555 um2 for flops without.
* The reset pins of the five units take 1,255 layout buffers (11,633 um2), of
  which 709 (6,963 um2) are in the power monitor.
* Clock gate copies in the power monitor are 2,030 cells (45,720 um2) with 4.4
  flop sinks each on average, so each copy of 22.52 um2 clocks about 4 flops.
  The sub-block store alone has 908 gate cells for 4,160 flops, loaded once in
  1,250 decisions. The channel status shows the same pattern, 756 gate cells
  with 3.9 sinks each.
* The read multiplexers of the power monitor (47,431 um2) are larger than its
  adders and compares (33,095 um2).
* In the channel status, the snapshot and the live status take 83,845 um2 of
  the unit's 139,043 um2.
* At the workload the integrators draw the most power of the five units
  (22.36 mW), and the power monitor 18.64 mW, of which 11.83 mW is its share
  of the clock tree.

What each candidate would save
------------------------------

From these figures we priced the candidates before changing the design.
Savings are standard-cell area. Synthesis figures are gatesyn's area with
the macros, before scan; the layout figures are the design area after global
route less the macros and the tap cells, which matched the sign-off figure
within 100 um2 on release 1.2 (1,204,609 against 1,204,702 um2).

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 12

   * - Candidate
     - What it saves
     - What it costs
     - Taken
   * - Power windows, limits and channel status without reset, loaded with
       their reset values while the memories initialise
     - 5.00 um2 on each of 10,640 flops and 7.50 um2 on 512 set flops, and
       most of the 934 buffers on their reset pins (8,900 um2); synthesis
       57,970 um2
     - about 60 cells of masks and gate enables; the clear must not fire in
       operation (review S1)
     - yes
   * - One set of history adders for both powers, reflected one edge later
     - one of two adder trees and 93 flops; synthesis 10,640 um2
     - the reflected sums are ready at E + 4 instead of E + 3, five edges
       before use
     - yes
   * - Ring of histories, the deciding channel at a fixed place
     - the read multiplexer for 384 bits of each channel (about 46 um2 a bit
       read) and 32 flops; one clock gate for 3,040 flops instead of eight
       spread ones; synthesis 15,900 um2
     - 3,040 flops clocked at 10 MHz instead of 1.25 MHz, about 1.6 mW at
       60 fJ a flop and edge, and 0.3 mW for the words that move; against
       it, each gate copy that goes saves about 3.3 uW at 80 MHz
     - yes
   * - The sub-block store in the ring as well
     - the multiplexer for 260 bits of each channel and power, about
       24,000 um2
     - 4,160 flops clocked at 10 MHz instead of once per millisecond, about
       2.1 mW
     - no, power
   * - History and sum words in free words of the FIR history macros
     - up to 8,248 flops
     - none possible: the FIR history fills all 256 words of each macro
       (16 streams of 16 rows), and the coefficient and delay line macros are
       full too
     - no
   * - A running total of the sub-block store, rebuilt from the stored words
       within a window
     - 178 bits read of each channel and power, about 16,000 um2
     - a second 28-bit total of each channel and power for the rebuild, 448
       flops, about 24,000 um2 with their share of gates
     - no, costs more
   * - ``SAMPLES`` and k kept once, since every channel decides in every
       frame
     - 224 and 77 flops, about 8,000 um2
     - a count of decisions and the channel of the last commit, and logic
       that depends on the fixed order of decisions
     - no, left for later
   * - Placement at a target density above 0.5
     - gate copies, clock buffers and repair buffers; at global route
       16,000 um2 at 0.6 and 27,000 um2 at 0.75
     - more congestion in global route; from 0.65 on a clock tree whose
       ECO no longer closes the window, and at 0.6 a clock net reroute that
       leaves two nets and two antennas
     - no
   * - Timing-driven placement without keeping its buffers
       (``GPL_KEEP_OVERFLOW`` = 0)
     - 38,000 um2 after the tree
     - none left after global route, whose repair put them back
     - no
   * - Power recovery after global route (``repair_timing -recover_power``)
     - nothing: the repair was taken back
     -
     - no
   * - Buffering the gates' enable nets after the tree
     - the worst slack before timing repair went from -88 ns to -1.1 ns and
       the cells that the repair resized from 15,355 to 9,261
     - area unchanged within the noise of a run
     - yes

Runs that decided it
--------------------

Each run went from synthesis to global route on the RTL of its row, with the
flow's settings but the density given. WNS is the flow's own estimate after
the repairs of global route, congestion the total overflow of its last
report.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Density
     - Cell area (um2)
     - WNS (ns)
     - Congestion
   * - release 1.2
     - 1.2
     - 0.50
     - 1,204,609
     - 0.874
     - 13
   * - n13g
     - without reset
     - 0.50
     - 1,125,896
     - 0.364
     - 47
   * - d70
     - without reset
     - 0.70
     - 1,111,846
     - 0.798
     - 182
   * - d80
     - without reset
     - 0.80
     - 1,102,416
     - 0.457
     - 1,751
   * - d75s
     - and shared adders
     - 0.75
     - 1,099,883
     - -0.181
     - 364
   * - d80s
     - and shared adders
     - 0.80
     - 1,081,340
     - -0.424
     - 1,013
   * - d70r
     - and ring
     - 0.70
     - 1,068,845
     - 0.643
     - 220
   * - d75r
     - and ring
     - 0.75
     - 1,059,237
     - 0.397
     - 262
   * - x80r
     - and ring
     - 0.80
     - 1,047,573
     - 0.096
     - 355
   * - final (0.75)
     - and R per channel
     - 0.75
     - 1,068,006
     - 0.366
     - 359
   * - p50
     - and R per channel
     - 0.50
     - 1,094,932
     - 0.281
     - 27
   * - p60
     - and R per channel
     - 0.60
     - 1,078,859
     - 0.185
     - 75
   * - p65
     - and R per channel
     - 0.65
     - 1,067,794
     - 0.027
     - 137

The ring runs held R in the ring as well. The review that followed kept R
with its channel (design review S6), which adds 1,270 um2 in synthesis.

Without reset alone the block stays about 4% over the goal at the old
density, and the density alone gives at most 3%. With the ring the cell
area falls under 1,084,000 um2 from a density of 0.6 on.

The density also moves the clock tree, which the runs above judge only at
global route. We routed five of them and let the clock ECO on the routed
layout run its rounds (sinks are the registers' and macro pins' clock
arrivals at ss, as sign-off extracts them; the window is 0.55 ns wide):

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Last round
     - Sinks (ns)
     - Leaves outside
   * - x80r
     - 0.80
     - 8
     - 2.560 to 3.320
     - 17
   * - final (0.75)
     - 0.75
     - 7
     - 2.608 to 3.451
     - 12
   * - p65 (stopped)
     - 0.65
     - 2
     - 2.708 to 3.410
     - 37
   * - p60
     - 0.60
     - 5
     - 2.728 to 3.267
     - 2
   * - p50
     - 0.50
     - 4
     - 2.895 to 3.443
     - 1

At 0.75 and 0.8 the rounds stopped with leaves 0.27 ns early that no tap
within reach could take without breaking hold. At 0.75 they hang on a tap
net near the top of the datapath band that the tree had split twice for
load, so it came out light and early. The denser the logic, the more tap
nets pass the load at which the tree splits them.

At 0.6 the ECO closed the window as on release 1.2, with both its ends
lower (registers 2.728 to 3.267 ns), and the cell area after routing was
1,079,574 um2. The clock net reroute stage then failed on that layout at 8,
10 and 12 threads alike:

::

    trunk reroute: round 4, 2 clock nets with faults
    trunk reroute: 2 clock nets with faults left after 4 rounds
    trunk reroute: antennas, round 3, 2 clock inputs, 0 signal nets over a ratio
    Error: trunk_reroute.tcl, 405 trunk reroute: 2 antenna violations left

The two nets keep a 2.83 um piece on met3 at a pin (the allowance is
2.62 um), and the two inputs stay over the via4 ratio (6.01 and 9.01 against
6) with three diodes each, so the trunk report and the antenna check would
fail. At 0.5 the same stage passed in three rounds with one diode. We first
kept the density at 0.5, which misses the area goal, and released nothing
from it; the section *Density 0.6 after the reroute stage's fixes* below
takes the work up again.

The stages after routing on the new netlist
-------------------------------------------

The clock net reroute and the widening were written for release 1.2's
layout, and on the new netlist at 0.5 they stopped the make:

* The widening kept two long narrow pieces: a met5 piece of
  ``clock_integrator_1_out`` that would have left a notch against another
  narrow piece of its own net once both took the rule's width, and a met5
  piece of ``clock_datapath_0_2_2_3_out`` within the spacing of
  ``clock_datapath_0_2_2_out``. The reroute stage had looked for notches
  against the other pieces at their narrow width only, and not at other
  clock nets at all. It now counts every narrow piece at the rule's width
  and flags a piece that would come beside another clock net above the
  leaves; on the same layout it then found both nets and routed them again
  (16, 7 and 0 nets with faults in three rounds), and the widening kept no
  long piece.
* The widening then stopped on hold: one scan hop of the live status
  (``g_channel[5].latest[40]`` to ``g_channel[0].latest[101]``, SCD) had
  0.0062 ns at the fast corner after the reroute, under the 0.010 ns that
  the widening keeps. The clock ECO gave it no delay cell, since it had
  more than the 0.01 ns under which an end gets one. With a threshold of
  0.02 ns (run ``h50``) it still had more, and came out of the widening
  at 0.0047 ns, so the reroute and the widening move it by at least 15 ps.
  The threshold is now 0.04 ns, so such ends get their delay cell before
  the later stages move the clock.

A disk that filled during the widening of ``h50`` stopped that stage once
(ODB-0172 on writing the spliced DEF); it ran again after space was freed
and stopped on the hold end above.

Density 0.6 after the reroute stage's fixes
-------------------------------------------

The fresh clone of ``a1628c2`` at 0.5 kept 1,095,473 um2 of cells and
missed the clock check on one SRAM read port (run record *Sign-off of
release 1.3*). We went back to 0.6 with two changes to the flow: the clock
ECO now finds an SRAM port's capture registers as the clock check finds
them and holds their leaves near the clock pin too (plan, *Clock tree*),
and the antenna diodes that the global route's repair and the router's
diode repair put on signal nets are removed again at once. All runs below
used ten threads and the same netlist.

``h60`` is the flow at 0.6 with both changes. The clock ECO went from 157
leaves outside its window to none in six rounds and gave five delay cells;
its last round read the registers and SRAM pins between 2.731 and
3.277 ns. The cell area after routing was 1,078,720 um2 (classes of
``area_groups.py``'s kind, from the routed DEF):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 at 0.5 (um2)
     - ``h60`` (um2)
   * - flops without reset
     - 472,008
     - 472,082
   * - logic
     - 245,153
     - 242,685
   * - flops with reset or set
     - 183,127
     - 183,295
   * - clock gate copies
     - 70,200 (3,117)
     - 66,259 (2,942)
   * - repair buffers (``rebuffer``)
     - 67,373
     - 52,544
   * - clock tree buffers
     - 22,791
     - 20,701
   * - hold buffers
     - 14,913
     - 14,635
   * - other layout buffers
     - 13,897
     - 13,519
   * - scan enable tree
     - 6,012
     - 13,000
   * - total
     - 1,095,473
     - 1,078,720

The scan enable tree is built alike at both densities, with 40 sinks at
most on each leaf driver; at 0.6 repair later sized 420 of its
``buf_4`` leaf drivers up to ``buf_8``, for the functional mode's timing of
``scan_en`` on ``clk_adc``.

The reroute stage as it stood (``h60r``) failed as on ``f60r``, at the same
places. We read each place on the layout:

* ``clock_datapath_1_0_3_d373_out``: the input of ``clock_datapath_1_0_3_2``
  lies at the east edge of a core met4 strap (centre 2,010.66 um), and the
  track east of the strap is taken by the met4 of another clock net above
  the leaves (``clock_datapath_1_0_3_2_d85_out``, from 1,090.72 um up). The
  router stepped west across the strap: 2.83 um on met3 against 2.62.
* ``clock_datapath_0_0_3_3_d26_d148_out``: the input of ``clock_leaf_2314``
  lies between the two met4 straps of an SRAM grid in the channel below the
  upper macro row, 1.16 um apart, where no double-width via stack fits. Its
  piece below met4 was 2.68 to 3.29 um in every round.
* ``clock_leaf_2220_h0/A`` and ``clock_leaf_2495/A``: the input's met4 joins
  two met5 wires, with two via4 cuts over a ``clkbuf_4`` input (6.01
  against 6), and every site under that met4 is taken by flops and logic.
  Each diode therefore landed beside the cell and joined another island;
  ``clock_leaf_2220_h0`` had four diodes beside it and stayed over.

The stage now routes again, from the second round, the nets within 2 um of
a piece that a net kept from the round before, moves a clock cell whose pin
lies within 1.5 um of a met4 strap to the nearest free span off it (up to
40 um and eight rows away), moves a small logic cell aside for a diode
where every site under the input's met4 is taken, and routes a net again
whole when its diode joined another island. Eight rounds are allowed. The
trials on ``h60``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets with faults by round
     - Antenna inputs left
   * - ``h60r``
     - the stage as in release 1.3 at 0.5
     - 22, 13, 6, 3; 3 left
     - 2
   * - ``h60s``
     - nets beside kept pieces routed again; net routed again whole for an
       antenna
     - 22, 13, 2, 3; 5 left
     - 1
   * - ``h60t``
     - as ``h60s`` with eight rounds
     - 22, 13, 2, 3, 5, 1, 1, 1; 1 left (``clock_leaf_2314``)
     - 1
   * - ``h60w``
     - moves off straps within 15 um and five rows; a logic cell moved for
       a diode
     - 22, 13, 2, 1, 1, 1, 1, 1; 1 left
     - 0
   * - ``h60x``
     - moves off straps within 40 um and 17 rows
     - 22, 13, 0
     - 0

In ``h60x`` three clock cells left their straps (``clock_datapath_1_0_3_2``
by 1.84 um, a copy of a snapshot gate by 18 um, ``clock_leaf_2314`` five rows
down), and an ``a22o_1`` of an integrator moved 1.84 um so that a diode could
stand under the met4 of ``clock_leaf_2495``'s input. The rule check then
found no violation. The widening (``h60e``) widened all 14 long narrow
segments, routed one net again, and timed the layout at +0.158 ns setup and
+0.0387 ns hold at the fast corner. The trunk report passed with 0 of 579
nets failing, and the clock measured as sign-off measures it gave 2.730 to
3.309 ns for the registers and SRAM pins: two leaves on tap nets that the
stage had routed again came 0.03 ns later.

``h60`` still had 39 diodes on 26 signal nets. They came from the router's
cure that ends each clock antenna step: without its option for metal
bridges it may add cells, and it did so on port nets of the command bus and
on long repair nets. Run ``m60`` gave that cure the option. It left no diode
on a signal net, and its reroute stage passed in two rounds with one diode
and one cell moved off a strap, but the clock ECO on its main route ended
with two leaves outside their windows and no move for them:

::

    OUTSIDE clock_leaf_2310_h0 early 2.741848 late 2.742023 lo 2.989236 hi 3.280902
    OUTSIDE clock_macro_leaf_2 early 3.269236 late 3.269236 lo 2.9697829999999996 hi 3.0218480000000003

``clock_macro_leaf_2`` clocks the read port of ``u_fir_history_2``, whose
read data reach the operand registers of all three MAC units through the
tap multiplexers. Those registers spread from 2.742 to 3.250 ns, so the
clock check would fail the port at 0.527 ns. The earliest of them hang on
``clock_datapath_0_0_3_3_d26_d148_out``, the early tap net of the strap
case above, and the ECO found no move for them in its last two rounds; we
did not trace which of its checks held them. Release
1.3 is built without the option, as ``h60``; the diodes on signal nets are
counted below, and the cure with bridges alone stays open.

.. list-table:: Antenna diodes
   :header-rows: 1

   * - Layout
     - Clock nets above the leaves
     - Signal nets
   * - release 1.2
     - 339 (and 1 on a leaf net)
     - 50 on 43 nets
   * - release 1.3 at 0.5 (``a1628c2``)
     - 373
     - 68 on 61 nets
   * - ``h60e``, the layout of release 1.3
     - 326
     - 39 on 26 nets
   * - ``m60e``, the cure with bridges alone
     - 337
     - 0

On ``h60e`` the measurement of the clock ECO, run again on the widened
layout, finds the command delay's read port with 6 ps to spare:
``clock_macro_leaf_13`` at 2.894 ns against capture registers up to
3.188 ns (0.294 ns, against 0.3 for the clock check, 0.28 for the ECO's own
window).

The denser placement gathers each band's logic towards its middle. The
datapath band's cells (2nd to 98th percentile in x) span 759 to 2,587 um at
0.6 and 631 to 2,815 um at 0.5, the integrator band's 788 to 2,045 um and
663 to 2,113 um, as the routed picture shows: the west end of the datapath
band keeps only wires, and the logic stands back about 230 um from the trip
pins. The tree has 2,942 gate copies and 1,422 clock buffers, against 3,117
and 1,530 at 0.5, and its registers come earlier (2.731 to 3.277 ns at the
ECO's end, against 2.895 to 3.443 ns).
