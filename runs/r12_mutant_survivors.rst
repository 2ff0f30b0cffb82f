Mutant survivors
================

The mutants check of run 19 (and of ``make ci``) catches 26 of 30 in the draw over all modules and 17 of 20 in
the control draw, with every run passing when no mutant is on. Two bench frames were added for it. One puts
the bottom row of every pair at a sum of 255 modulo 256 (step 0x1001 across a row of 255s), so that a one in
the lowest bit of a bottom-row partial product carries into the truncated row sum. This catches survivor 27 at
the first pair of the first line. The other raises ``scan_mode`` inside a reset of all three domains.

The survivors, none of which changes a port in any cycle by the reasoning below (no proof was run for them):

=========  =======================================================  ==================================================
Mutant     Change                                                   Why no port changes
=========  =======================================================  ==================================================
0, 16      a bank's read enable widened (all draw)                  the extra read only reloads that bank's read
92, 102    the same (control draw)                                  register, which rendering reloads before the
                                                                    aligner uses it, and a write that meets it is kept
9          reset value of a read register's enable                  the word it loads is never used before the next
                                                                    real read
12         the render clock gate held open                          the extra clocking loads registers whose values
                                                                    are qualified by a valid or restarted by the
                                                                    pair's first read
93         the FIFO stop released before the cleared write          matters only for a reset shorter than the FIFO
           pointer has crossed (control draw)                       handshake, which the 300 ns minimum rules out
=========  =======================================================  ==================================================

Mutant 3 (the vertical accumulator's busy term, one of the render clock gate's enables) is caught by no run: it
counts only when one of the tool's proofs ends within its CPU-time limit, as "equivalent" (its sequential proof,
limited to 20 s) or as "set aside" (its proof that the change stays inside a power-saving enable, limited to 15 s).
Without it the all draw is 25 of 30, below the 26 needed. The same sources gave, on 2026-12-26:

=================================  ========  ====================================================
Run of the mutants check           Jobs      Mutant 3
=================================  ========  ====================================================
sign-off at 07:24                  8         equivalent
CI in a clean clone, 16:21         8         set aside (power-saving proof in 10.15 s)
CI of the landing after it         8         survived: both proofs ran out of CPU time; check fails
own run, quiet machine, 16:39      8         survived: both proofs ran out of CPU time; check fails
own run beside a 4-thread route    8         set aside (power-saving proof in 12.28 s)
own run beside an 8-thread place   4         equivalent (power-saving proof in 11.62 s)
CI in a clean clone, 17:32         4         set aside (the check took 501 s)
own run beside an 8-thread route   4         equivalent
run 35 record sign-off             7         equivalent
run 35 release-bar sign-off        7         check passed (26 of 30)
=================================  ========  ====================================================

Later runs, on 2026-12-27, all in run 39's clone (``runs/r19_clock_leaves.rst``):

=======================================================  ========  ============================================
Run of the mutants check                                 Jobs      Mutant 3
=======================================================  ========  ============================================
sign-off beside ``make views`` and one extra-rule DRC    8         survived: check fails (25 of 30)
record sign-off beside two extra-rule DRC runs           4         survived: check fails (25 of 30)
release-bar sign-off beside one extra-rule DRC run       4         survived: check fails (25 of 30)
CI in a clean clone, beside one extra-rule DRC run        4         survived: check fails (25 of 30)
CI in a clean clone, with the pending row below            4         survived: check open (25 of 30)
=======================================================  ========  ============================================

``make ci`` therefore runs the function checks at four jobs. This is a margin on the tool's time limit, not a
cure, and both four-job sign-offs of run 39 missed on a loaded machine: the all draw stays one mutant above a miss, and a CI run can still fail on it. Mutant 12, the same kind of
enable, was never decided within the limit.

Since the proof ran out of time in all five runs of 2026-12-27 on run 39, the miss is listed in
``signoff/pending`` as the tool row ``rescaler:mutants``: sign-off then reports the check as open while the proof
runs out of time. In a run in which the proof ends, sign-off passes the check and notes "nothing fails under the
pending row rescaler:mutants in signoff 1.6d: remove the row if its fault is mended"; the fault, a proof that
ends in some runs and not in others, is not mended, so the row stays.

Runs after the row, from the same sources (the RTL has not changed since its freeze):

=======================================================  ========  ============================================
Run of the mutants check                                 Jobs      Mutant 3
=======================================================  ========  ============================================
mutants only, 05:34, quiet machine but one DRC run       8         survived: check open (25 of 30)
run 41's sign-off (802c8b0), beside DRC and proof runs   8         equivalent: check passed (26 of 30)
run 41's record run (b09f45f), beside the release run    8         survived: check open (25 of 30)
run 41's release-bar run (b09f45f), beside the record    4         equivalent: check passed (26 of 30)
CI in a clean clone of 60252f0, beside the release       4         survived: check open (25 of 30)
CI in a clean clone of 9f9785a (release 1.1)             4         survived: check open (25 of 30)
run 41's second record run (9f9785a), beside DRC runs    8         survived: check open (25 of 30)
mutants only (649766a), 11:27, beside one DRC run        6         survived: check open (25 of 30)
CI of 8e9c3fa, stopped after it by an unset variable     4         survived: check open (25 of 30)
CI in a clean clone of 3e90ab5                           4         set aside by rule, redrawn: passed (26 of 30)
CI in a clean clone of b5730f3                           4         survived: check open (25 of 30)
CI in a clean clone of 6358759                           4         equivalent: check passed (26 of 30)
=======================================================  ========  ============================================

Own proof
---------

The stand-in for the tool's proof is ``make check-mutant-proof`` (``checks/mutant_proof.sh``): Yosys reads the
RTL and a copy with mutant 3's change, cuts the SRAMs out (their outputs become inputs shared by both copies,
their inputs outputs that are compared), turns each clock gate, modelled as its Liberty function, into an enable
of the registers behind it (``formalff -declockgate``), takes the three clocks as one, starts every register at
zero, and builds the miter; ABC then runs signal correspondence and ``dprove`` within 30 minutes of CPU time.
It prints PROOF PASS, PROOF FAIL or PROOF UNDECIDED, and passes only on the first.

- On mutant 3 it did not decide: signal correspondence merged none of the 16,066 registers of the two copies
  (by reasoning, not shown: a register of the render pipeline that the extra clock loads in idle cycles
  differs between the copies, and a register that takes it under a valid bit is equal only while that bit holds,
  which the correspondence cannot express), and ``dprove`` ran out of its 30 minutes (``make check-mutant-proof`` at commit fb48bcf: "PROOF UNDECIDED" after 32 min in all). Two earlier forms of the same proof,
  one with each clock as its own input (``clk2fflogic``, 31,666 registers) and one with ``&lcorr`` ahead of the
  correspondence, also ran 30 and 20 minutes without a decision, and ABC's ``pdr`` on the miter of the
  committed form reached its fifth frame and stopped undecided at its limit of 30 minutes.
- On its bad input, the AXI read response's error bit inverted (``make check-mutant-proof-bad``), it found the
  two not equivalent in 10 s of proof after 2 min of Yosys, so the check can fail.

No own check therefore stands in with a pass: the stand-in is in the repository and fails (undecided), and is not
among the own checks of ``make signoff``, whose run it would fail on every layout.


Release 1.2's bench
-------------------

Most survivors of both draws waste power without changing a pixel. Mutants 0 and 92 keep one bank's read
enable on (``render`` stuck at 1 for bank 1, the debug term stuck at 1 for bank 6), and mutants 16 and 102 read
a bank on every debug read whatever bank is addressed. Mutant 12 (``px_valid`` stuck at 1 in ``render_enable``)
and mutant 3 hold the render clock gate open while the pipeline is idle. The specification now states when a
bank is read and when the render clock stops (sections Bank access and Clock structure). Release 1.2's bench
checks both, so these mutants are caught by tests and not left to the tool's proof.

The checks live in models that the ECO's configuration names, since the bench may not reach inside the design:
``eco/sram_model.sv`` replaces the SRAM's model and flags a read (``A_MEN`` and ``A_REN`` at a rising ``A_CLK``)
outside the windows the bench allows, and ``eco/clock_gate_model.sv`` replaces ``sg13g2_slgcp_1`` and flags a
pulse of the render gate from the fourth ``clk_core`` edge after the last strobe, line end or core reset release.
The bench change (``eco/rescaler_tb.patch``, applied by ``make eco-bench`` to a copy of the frozen bench)
publishes the windows through a package that both models share. Each model finds its bank or the render gate
by its instance name, which the RTL and both netlists keep, so the checks run in gate simulation too, and the
bench prints a note if either never ran. The render gate's last pulse came at most two edges after a core reset
release, and at most one after a line end or strobe, on the unmutated RTL.

Trial runs of the ECO's configuration in a separate clone before the change was committed, at 4 jobs unless
stated:

==========================================  =================================================================
Check                                       Result
==========================================  =================================================================
bench                                       17 of 17 items passed, 32 s
coverage (1 job)                            3 of 3 items passed (lines 99.69%, branches 99.28%)
mutants                                     2 of 2 items passed: all draw 30 of 30, control 19 of 20; the
                                            survivor is 93 (``write_port.sv:120``)
gatesim (2 jobs)                            24 of 24 items passed, 2,798 s, "simulated by the project's own
                                            models: sg13g2_slgcp_1"
==========================================  =================================================================

Mutants 0, 16, 92 and 102 failed on "bank N read at address ... with no line rendering and no debug read of it
waiting", and mutants 3 and 12 on "render clock pulse 4 clk_core edges after the last strobe, last pair or core
reset". The same six changes, built by hand into copies of the RTL, failed all twelve runs each on those messages.

The checks are looser than the specification in three places, none of which the six mutants reach: a debug read
cut by an AXI reset keeps its bank's window open until the next read response, render pulses are allowed while
``rst_core_n`` is low and on the edge that captures a strobe, and bank reads are allowed from the fall of
``rst_core_n`` until the synchronized reset has cleared the line.
