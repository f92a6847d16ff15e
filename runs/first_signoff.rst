First sign-off
==============

The first whole sign-off runs took the routed layout at 32 lanes on the
256.5 x 171 um outline through every check of the sign-off command in both
modes and at SS, TT and FF (``signoff run signoff/tka.toml -j 8``, about
20 minutes each).

First run
---------

On commit f347608 the run failed on four causes, and every other failure
was a pending row that no longer matched anything::

   fail run/test=reset: BENCH FAIL: cycle 0: no test named reset
   fail constant_output: 69 constant outputs not listed under [[allow]]
   fail unread_input: 20 unread inputs not listed under [[allow]]
   fail unlisted/func: 1027 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_seen.stage1_q (hclk), rst_n (asynchronous) to u_vid.wait_count[3] (clk)

- The bench's reset run had been renamed ``resets``, and the design
  description still named the old run. Coverage, mutants and the gate
  simulations failed on that run alone.
- The constant outputs (the fixed AXI read fields, ``ahb_hresp`` and the
  zero bits of the bound and result formats) and the unread inputs (the
  ignored AHB and AXI fields and bits 63:62 of each candidate record) are
  what the interface specifies. They are now allowed with their reasons.
- Synthesis had mapped the reset synchronizer's ``test_mode`` bypass to an
  OA222 with a consensus term, ``(!tm | rst) & (tm | q) & (rst | q)``. With
  ``test_mode`` at 0 the raw reset no longer changes the output, but it
  still reaches it through the third term, so the crossing search traced
  ``rst_n`` into all 1,027 registers that the synchronized reset clears.
  The bypass is now an AO22 and an inverter instantiated from the kit and
  kept by synthesis.

Second run
----------

On commit 5e8b5a8 every check passed and only the record of the run was
open (``SIGNOFF OPEN tka (not signed off): 28 passed; open: record``).

=======================  ===============  ===============
Figure                   First run        Second run
=======================  ===============  ===============
setup slack, func SS     +16.0 ps         +25.1 ps
hold slack, func FF      +5.5 ps         +8.3 ps
setup slack, shift SS    not recorded     +265.0 ps
synthesized cells        46,250           45,437
cell area (no fill)      9,090.8 um2      8,827.2 um2
power, workload at TT    46.2 mW          45.8 mW
static drop at TT        not recorded     1.07% (7.46 mV)
DRC markers judged       0                0
line / branch coverage   not run          99.9% / 99.2%
mutants caught           not run          86.7% (control 95.0%)
=======================  ===============  ===============

Paths through the memories and the macros' power rest on their
typical-only views and are estimates. DRC ran on 94 of the die's 468
windows, as the command does for a die of this size, and 47,889 markers in
16 rules that stock blocks also break were not judged. The kit has no
antenna rules, and the memories are black boxes in the GDS.

Three mutants survived in the insertion engine (a done-count bit, a node
index bit and an equality compare in the replay), and a better test is
owed for each.
