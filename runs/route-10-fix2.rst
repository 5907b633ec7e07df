Route 10 fix 2: the retry count and the refused invalidate pair
===============================================================

The RTL of 5f2f4bd mends two more faults of the RTL that the fix layout of
``runs/route-10-fix.rst`` carried (c8cf1ed). The retry turn counted only
cycles in which a replay or retry was offered, and started again from zero
in every other cycle. Unattached misses and replays are offered only in
every other cycle, so the held lines of a released page and the lines that
wait for a miss entry were never retried while full-rate hits kept the
drain forced. The count now starts when an offered replay or retry loses
the selection to a forced drain or a probe, goes on in every cycle after,
and ends when a replay or retry takes the port. The second fault came with
the ERROR answer for a refused invalidate write. The waiting invalidate can
be taken between the two writes of a pair, so an ``INVAL_PAGE_LO`` that was
refused could be followed by an ``INVAL_PAGE_HI`` that was taken, and that
write issued a page made of the new bits 33:32 and the old bits 31:0. A new
flop (``pair_refused``) now refuses every ``INVAL_PAGE_HI`` after a refused
``INVAL_PAGE_LO``, until a write of ``INVAL_PAGE_LO`` is taken.

Both changes went into the vt layout through the fix stage, as the first
mends did. The flow still synthesizes the RTL of 70d1c29, since
``flow/fix/layout_rtl.patch`` was made again from the new tree (same
synthesis stamp), and every stage up to vt keeps route 10's stamps.

Patch
-----

``flow/fix/patch.txt`` now lists 40 cells and three pin moves:

- Retry turn (``imc_buffer_ctrl``). The five flops of the count stay. Its
  step condition changed from one AND4 to five gates: the count steps when
  an offered replay or retry loses (a probe first, or the forced drain with
  no turn pending and a drain candidate, read from the OR gate that already
  fed the selection), and otherwise while it is not zero.
- Refused invalidate pair (``imc_core_regs``). One flop and nine more
  gates. The index of a refused access still leaves the register map, now
  for an ``INVAL_PAGE_HI`` write with ``pair_refused`` set as well, and
  ``pair_refused`` takes ``inval_valid`` on each ``INVAL_PAGE_LO`` write
  that the slave serves.

The new flop joins the chain of its own module, after
``u_core_regs/inval_valid_r``, and takes that flop's scan enable; the fix
script used to put every new flop after ``u_buffer_ctrl/any_retry_q``. On
the patched, unrouted database (``fix/6_0_patched.odb``) sign-off's
``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed, with a configuration copy
that named that database and its own ``--out``. No SAT miter of the gates
against a behavioural model was run this time.

Routing
-------

The 40 cells were legalized with every other cell locked (53.0 um of
displacement in all, 3.3 um at most), and the block was routed again from
the guides as before. The router cleared every violation in six passes
(51,855, 10,838, 9,206, 280, 18 and 0) in 62.1 minutes on eight threads,
peaking at 47.7 GB, with 1,620,984 um of wire, and no DRT-1231 stop or
violation round was needed. ``make fix FLOW_THREADS=8`` took 76 minutes
(13:17 to 14:33 UTC). The layout picture is ``runs/route-10-fix2.png``.

Checks of the layout
--------------------

``make checks-final FLOW_THREADS=8``: check-design passes 15 of 15 (the
port registers' own spread reads 49.7 ps at SS against 50 ps), utilization
60.6%, SLVT 13.1% of cells (18,350 of 139,951) with 101 RVT, 16 chains of
1,436 to 1,441 flops (0.35%), clock-pin slew 55.8 ps at TT. check-scan-shift
passes on the final netlist and the cut chain fails.

``make views FLOW_THREADS=8`` and ``make check-views``. The hand-off chain
list had been a copy of the stitcher's list, which leaves out the flops
that the fix stage adds, so the fix layout of c8cf1ed was handed over with
five flops on no listed chain, and this one would have had six. The list
is now traced in the views' netlist (``tests/scan_shift/chains.py
--list``), and check-views gained an item that every scan flop of the
netlist is on a chain. On the stitcher's list that item fails (six flops),
on the traced list it passes, and check-views passes 18 of 18. The slow
view's worst clock-to-output leaves 472.8 ps outside and its worst input
setup 428.9 ps, against 380 ps, and the moved LEF pin and the renamed chain
flop fail.

Sign-off on the fix layout
--------------------------

``signoff run signoff/lira_imc.toml -j 12`` with its own ``--out``, from
14:35 UTC on the tree of ada6b9c (the views change of ac72016 touches no
file that sign-off reads), with an empty ``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    9 of 9 items passed, 246 s
    PASS  bench        16 of 16 items passed, 256 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  equiv        6 of 6 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 966 s
    PASS  macros       15 of 15 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1261 s
    PASS  power        4 of 4 items passed, 1301 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  parasitics   3 of 3 items passed, 1398 s
    PASS  electrical   19 of 19 items passed, 1398 s
    PASS  slack        54 of 54 items passed, 1402 s
    PASS  corners      14 of 14 items passed, 1402 s
    PASS  rtl          7 of 7 items passed, 1570 s
    PASS  ir           2 of 2 items passed, 1575 s
    PASS  exceptions   3 of 3 items passed, 5731 s
    PASS  clocks       24 of 24 items passed, 5732 s
    PASS  constrained  26 of 26 items passed, 5732 s
    PASS  sdc          33 of 33 items passed, 5734 s
    PASS  routing      6 of 6 items passed, 6220 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL lira_imc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It ended at 16:19 UTC. Every check but ``record`` passed. The one figure
outside its bound is the count of endpoints under exceptions, 1,266 against
the 1,260 recorded. The new flop ``u_core_regs/pair_refused`` takes the AHB
access registers (``hclk``), as the other registers of ``imc_core_regs``
do, so its D pin falls under the register handshake's two exceptions in
each of the three modes (``pair_refused`` appears twice in each mode's
effective SDC). Every other figure lies within its bound of
``runs/signoff.csv``.

Main figures: setup +24.6 ps at SS in func and mbist
(``u_ingress/u_queue/slot1[27]`` to ``u_buffer_ctrl/entry[39].pred_ok``;
first fix layout: +22.9 ps), hold +21.8 ps at SS and +12.1 ps at TT
(``u_core_regs/inval_valid_r`` to the scan input of the new
``pair_refused``) and +1.9 ps at FF (``ev_data[80]`` to
``u_ingress/u_queue/slot0[120]``, the same path as before, which read
+0.9 ps); port skew 48.2 ps at SS against 50 ps (0 of 3,334 port registers
over), clock-pin slew 50.0 ps at TT; IR drop 2.05% on VDD and 1.84% on VSS;
202.2 mW on the workload at TT; 0 of 140,383 signal nets open, no short or
rule violation. The bench passes 16 of 16 (workload 0.805), coverage is
99.5% of lines and 99.2% of branches, and the mutant check catches 27 of
30 over all modules and 19 of 20 in control logic. The draw changed with
the RTL: mutants 2, 17 and 27 survive as before, and control mutant 103
(``dw_ready_qq`` held in reset, so a drain read is held back after a
single cycle of ``dw_ready`` low) survives as well.

A second full run, ``signoff run signoff/lira_imc.toml -j 12 --record``
with its own ``--out``, from 16:21 UTC on the tree of 6dcab95, wrote the
figures of this layout to ``runs/signoff.csv`` and gave the same figures::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    9 of 9 items passed, 240 s
    PASS  bench        16 of 16 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  grid         7 of 7 items passed, 717 s
    PASS  equiv        6 of 6 items passed, 844 s
    PASS  gatesim      24 of 24 items passed, 1048 s
    PASS  lvs          7 of 7 items passed, 1371 s
    PASS  macros       15 of 15 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  power        4 of 4 items passed, 1452 s
    PASS  mutants      2 of 2 items passed, 1491 s
    PASS  parasitics   3 of 3 items passed, 1573 s
    PASS  electrical   19 of 19 items passed, 1574 s
    PASS  slack        54 of 54 items passed, 1579 s
    PASS  corners      14 of 14 items passed, 1579 s
    PASS  rtl          7 of 7 items passed, 1746 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  exceptions   3 of 3 items passed, 6099 s
    PASS  clocks       24 of 24 items passed, 6100 s
    PASS  constrained  26 of 26 items passed, 6100 s
    PASS  sdc          33 of 33 items passed, 6102 s
    PASS  routing      6 of 6 items passed, 6585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lira_imc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ended at 18:10 UTC with SIGNOFF PASS. Against the previous record, the
figures that moved are setup (+15.0 to +24.6 ps), hold (+2.2 to +1.9 ps),
power (201.0 to 202.2 mW), wire length, cell area, the synthesized and
timed cell and endpoint counts, the workload (0.817 to 0.805) and the
excepted endpoints (1,260 to 1,266).

The bench of both runs predates the single-low case that catches control
mutant 103 (705a109). The test command on 705a109 (``--only
lock,design,bench,coverage,mutants``, own ``--out``) passes: bench 16 of
16, coverage 99.5% and 99.2%, mutants 27 of 30 and 20 of 20 with 103
caught. ``--only gatesim`` on 705a109 passes 24 of 24, so the new case
also passes on the synthesized and final netlists.


Open
----

- Hold at FF is +1.9 ps on ``ev_data[80]`` to ``u_ingress/u_queue/slot0[120]``,
  whose only cell is the input buffer, already RVT.
- Every functional ECO on this block reroutes the whole block, about an
  hour on eight threads at 48 GB.
- The 97 RVT clock buffers and four RVT data buffers of the vt stage stay.
- Sign-off builds the bench at a buffer depth of 48 only; at 32, ``review2``
  and ``review4`` fail on cases that assume 48 entries.
