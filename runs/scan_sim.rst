Scan shift simulation
=====================

``make scan-sim`` shifts known data through all eight chains of the flow's
last netlist and checks that each ``scan_out`` returns it after exactly the
chain's length. The netlist is the placed one (``3_3_place_gp.v``) unless
``SCAN_NETLIST`` names another, such as the routed netlist.

How it works
------------

A Tcl script reads the netlist as text and follows each chain from
``scan_out[k]`` back to ``scan_in[k]``. Buffers and inverters pass the bit on
(inverters are counted), and each scan flop adds one to the length. It also
follows every flop's clock back to a port through buffers and clock gates. The
script fails when a chain ends anywhere but its ``scan_in``, passes through
another kind of cell, mixes clocks, or disagrees with the stitching report of
the flow (``3_scan_chains.rpt``) in length or clock. It also fails when a scan
flop is on no chain or on two, when a scan flop takes ``SCE`` from anything
but ``scan_en``, or when a clock gate takes its test enable from anything but
``test_mode``. The lengths and polarities that it finds are handed to the
testbench.

The testbench runs the netlist on the kit's functional cell models and the
project's SRAM models, from an unknown state, in shift mode as the design plan
gives it (*Clocks, resets and modes*): ``scan_en`` and ``test_mode`` at 1,
both clocks at 20 MHz, resets released and every functional input at 0. Each
flop model has 1 ns from clock to output, so that flops behind a clock gate or
a clock buffer take the value from before the edge, and everything else has
no delay. ``clk_ring`` lags ``clk_adc`` by a quarter period, so that a flop of
the other clock in a chain would lose or repeat a bit.

Each chain gets the same pattern:

* a pseudo-random run of 3,306 bits, as long as the longest chain, from a
  32-bit shift register with its own seed for each chain,
* 64 zeros, then a single one,
* zeros until the one has left the chain, and 64 cycles more.

From edge *L* on, where *L* is the traced length, the output before edge *n*
must equal the input of edge *n* - *L*, and an unknown value counts as a
mismatch. The cycle at which the one comes out after at least 64 zeros gives a
measured length, which must equal *L*. The run takes 6,741 shift cycles on
``clk_adc`` and 3,541 on ``clk_ring``.

Results
-------

Placed netlist of the current flow (netlist SHA-256 ``41d6ddcc2ae5``,
synthesized netlist ``523cfc5ce794``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Stitching report
     - Traced
     - Measured
     - Bits compared
     - Mismatches
   * - 0
     - ``clk_ring``
     - 106
     - 106
     - 106
     - 3,436
     - 0
   * - 1 to 7
     - ``clk_adc``
     - 3,306 each
     - 3,306 each
     - 3,306 each
     - 3,436 each
     - 0

::

    chains traced: 8, 23248 scan flops, all on a chain, SCE on scan_en, 198 clock gates on test_mode
    SCAN SHIFT PASS

No chain inverts. The 23,248 flops are every flop of the netlist. The routed
netlist of an earlier layout run (``a784e6836fb4``), with its clock tree and
fill, gave the same table and verdict.

The target takes about 17 s: 10 s to trace the netlist and 4 s for the
simulator to compile and run. The simulator is held to four threads.

Seen to fail
------------

Each bad input was a changed copy, given through ``SCAN_NETLIST`` or
``SCAN_REPORT``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - placed netlist in which one flop of chain 3 takes ``SCD`` from the
       flop before its predecessor
     - ``FAIL 1 of 23248 scan flops are on no chain`` and ``FAIL chain 3:
       3305 flops in the netlist, 3306 in ...3_scan_chains.rpt``
   * - placed netlist in which ``u_register_file.reg_wdata[20]`` (chain 5)
       takes ``RESET_B`` from the output of its predecessor in the chain
     - the trace passes. Chain 5 shows 798 mismatches from cycle 3,310 and
       no walking one, ``SCAN SHIFT FAIL: 1 chains``
   * - stitching report with 3,307 flops in chain 5
     - ``FAIL chain 5: 3306 flops in the netlist, 3307 in ...``
   * - no stitching report
     - the script stops on the missing file, and make fails
   * - the testbench given 3,305 as the length of chain 3
     - 1,644 mismatches from cycle 3,305, measured 3,306,
       ``SCAN SHIFT FAIL``

Not checked
-----------

* Capture. ``scan_en`` never falls, so the functional paths into the flops,
  and any fault coverage, are not judged. No test patterns are generated.
* Shift timing. Apart from the 1 ns in each flop the models have no delay,
  so hold on the shift paths, clock skew and the delay of the ``scan_en``
  tree are left to the sign-off timing in shift mode. Chains 1 to 7 have 38
  to 66 mm of wire between their flops.
* Only one phase between the two shift clocks was run.
* The reset pins are held released during the shift, as a tester holds them.
  A reset driven by scan data is seen only in the changed netlist above.
* The SRAMs are on no chain, and their outputs are not looked at.
* One run in a batch, made while the flow's results were being replaced,
  failed after about 10 s and its log was overwritten. Three runs on frozen
  copies of the same files then passed, and the failure was not seen again.
