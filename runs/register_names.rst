RTL register names through synthesis
====================================

Sign-off's ``rtl`` item of the partition failed on release 1.0, and the
project had listed it as a fault of the command. The cause was in the
project's synthesis. Yosys joined the entries of several register arrays
into wider memory words before it mapped them to flops, so the flops took
the names of the widened words. A flop named ``u_enq_queue.entry_bytes[1][0]``
held entry 16, bit 0, while the RTL's element of that name is entry 1, bit 0.
Since commit ``254c334`` synthesis maps every array to flops as the RTL
declares it, and every flop carries its RTL element's name.

Failure on release 1.0
----------------------

The partition was rebuilt from commit ``03ded0a`` (release 1.0's scripts) at
8 threads in a clone, and ``signoff run --only rtl`` ran on its final
database with signoff 1.6d::

  OPEN  rtl          4 of 6 items passed, 300 s
        fail registers: 812 of 5519 registers' next states differ from the RTL: u_enq_queue.entry_bytes[1][0], ...
        fail macros: 176 of 584 macro inputs differ from the RTL: g_pend[1].u_bank.u_regfile.u_macro/wdata_in[0], ...
        note: 970 registers of the RTL have no partner: g_outs[1].u_bank.forward_word[42], ...
        note: 787 registers of the final netlist have no partner: g_credit[0].u_enq_credit.count[0], ...

Its ``points.txt`` holds 2,745 lines. The figures equal those that the run
record Closure of both levels gives for the same layout.

Cause
-----

``synth -run :coarse`` runs Yosys's ``memory -nomap``, whose
``memory_share`` and ``opt_mem_widen`` join consecutive entries of an array
into one word when every port reads or writes them together. ``memory_map``
then maps each word to flops, and ``splitnets`` names the flops
``ARRAY[word][bit]``. The equivalence checks read the RTL as
``ARRAY[entry][bit]``, so for a widened array the two names agree only on
the bits of entry 0. A dump of the memory cells ahead of ``memory_map``
(``scripts/equiv/widened/memories.tcl``) gives the arrays that were widened:

=================================  ================  ===================
Array                              RTL (entries x    Flops named after
                                   bits)             (words x bits)
=================================  ================  ===================
``u_enq_queue.entry_bytes``        26 x 18           2 x 288
``u_enq_queue.entry_queue``        26 x 8            2 x 128
``u_gin_queue.entry_bytes``        16 x 26           2 x 208
``u_gin_queue.entry_queue``        16 x 8            2 x 64
``enq_data_q``                     2 x 22            1 x 44
``gin_data_q``                     2 x 30            1 x 60
``enq_valid_q``, ``gin_valid_q``   2 x 1             1 x 2
=================================  ================  ===================

The coalescer's arrays, the increment FIFOs' storage and the arbiters'
request rows kept their shape. Of the 1,328 flops of the widened arrays,
1,216 carried another element's name or none, and the command's matching by
behaviour left 787 netlist registers unpaired.

Renamed release 1.0
-------------------

The diagnosis was checked before any rebuild, on release 1.0's own
netlists. ``scripts/equiv/widened/name_map.py`` reads the two memory dumps
and maps bit ``j`` of word ``w`` of a widened array to entry ``w*f + j/W``,
bit ``j mod W`` (``f`` entries of ``W`` bits to a word), 1,328 names in all,
of which 1,216 change.

- The map is proved. ``rename_netlist.py`` renamed the synthesized netlist
  of ``03ded0a`` by it, and the own check ``make check-rtl-synth`` of
  commit ``254c334``, which reads the RTL one word per element, proved the
  renamed netlist equal to the RTL at all 6,872 points, 6,203 of them
  registers. The same netlist as synthesized fails
  the check before the proof, with 2,312 unmatched names.
- ``rename_db.tcl`` renamed the 1,328 flops in a copy of the final database,
  and ``signoff run --only rtl -D layout=COPY --out OWN_FOLDER`` passed::

    PASS  rtl          6 of 6 items passed, 130 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: nothing fails under the pending row crg_part:rtl in signoff 1.6d: remove the row if its fault is mended

  Its ``points.txt`` is empty. No point was left to explain.

The renaming changed no cell and no connection, so the command was right on
release 1.0's layout. The row in ``signoff/pending`` that called this a fault
of the command was wrong.

Fix
---

``flow/lib/synth.tcl`` runs ``proc``, ``memory_collect`` and ``memory_map``
right after reading the RTL, before any memory pass can widen an array. The
design's RAMs are macros, so no array of the RTL is meant for a memory.

On the partition the netlist keeps 6,203 flops, and its cells go from
45,129 to 45,122 (area 6,854 to 6,892 um2 at synthesis). ``make
check-rtl-synth`` of commit ``254c334``, which read its reference the same
way, proved the new netlist equal to the RTL at 6,872 points. The check was
removed once sign-off's ``rtl`` passed on the rebuilt partition (below).

Registers without an RTL name
-----------------------------

``make check-register-names`` lists the RTL's register bits as synthesis
names them (``scripts/report/rtl_registers.tcl``) and counts the flops of
each level's synthesized and final netlists whose names are none of them. It
fails above zero. On the partition's synthesized netlist of commit
``254c334`` and the top's of commit ``888b180`` (on the new partition's
views), and the same on the partition's final netlist of commit
``888b180``:

==========  ======  ===============  ==================  =========================
Level       Flops   Without an RTL   RTL bits without    Those RTL bits
                    name             a flop
==========  ======  ===============  ==================  =========================
crg_part    6,203   0                515                 banks' pipeline words
                                                         merged or constant (176
                                                         ``forward_word`` into
                                                         ``result_word``), one
                                                         ``pend_delta`` bit
sutlej_crg  5,510   0                10                  eight constant
                                                         ``candidate_queue`` bits,
                                                         ``u_pwr_seq.pair_on``,
                                                         one ``events_q`` bit
==========  ======  ===============  ==================  =========================

The 525 RTL bits without a flop are left to the command's matching by
behaviour. The check would not catch a flop that carries another RTL
register's name, as in release 1.0, where 5,047 of the 6,203 flops had an
RTL name and 1,156 had none. Sign-off's ``rtl`` item catches that case.
A copy of the netlist in which one flop takes a widened word's name
(``tests/cases/register_names_bad_widened.sed``) fails the check.

Rebuilt partition
-----------------

The partition was rebuilt from the new netlist at 8 threads (commit
``254c334``'s scripts), and its sign-off run passed 27 checks, ``rtl`` among
them::

  PASS  rtl          6 of 6 items passed, 1464 s
        note: nothing fails under the pending row crg_part:rtl in signoff 1.6d: remove the row if its fault is mended

So the ``tool:`` row is removed, and with it ``make check-rtl-synth``. Two
checks failed that release 1.0 had passed::

  FAIL  electrical   10 of 19 items passed, 750 s
        fail slew/func/FF: 17 pins over; worst _52795_/B 0.3692 ns (at most 0.32), ...
  FAIL  ir           1 of 2 items passed, 1619 s
        fail drop/VSS: 0.519 % (at most 0.4), 3.63 mV at g_pend_1__u_bank_u_regfile_u_macro_rclk_clkbuf (80.352, 113.94)

The 17 pins are loads of one net, ``net3441``, a BUFx10 at the west edge of
the enqueue queue that drives 50 comparator inputs of ``enq_data_q[1][20]``
across 50 um. Its routed wires gave 369 ps at FF, while the global routes put
it at 255 ps and the placement estimate at 163 ps. The flow's repair after
global routing ran inside the router's incremental window, where it judged
slew on the placement estimate, and its 20% margin (256 ps) let 255 ps pass
on the global routes too. The next nets were well under the limit (269 ps at
most). Two changes to the global-route stage followed:

- A fanout limit of 40 was tried first. The repair split the net into 11
  and 40 loads and gave the 40 a BUFx2, and the routed partition then had
  128 pins over the limit (117 in a run with the limit alone). It was
  withdrawn.
- Slew and capacitance are now repaired on the global routes before the
  incremental window opens, as the kit's reference flow does, with 35% of
  the slew limit in hand (208 ps), since the worst net's extracted slew was
  1.45 times its global-route estimate. 34 nets stand above 200 ps on the
  global routes.

The IR drop sits at the read and write clock buffers of ``g_pend[1]``'s bank
macro. Each bank macro's two clock pins have a BUFx12f of their own (run
record Closure of both levels), placed beside the pins in neighbouring rows,
which share one VSS rail. Rows beside a macro end at its halo and are fed
from one side only (specification, Power grid and IR drop), and the two buffers there
draw through the same short rail. The second buffer of a macro now stands
four rows from the first, on rails of its own. The other three macros'
buffers dropped 2.0 mV at most.

The partition was built again with both changes (commit ``888b180``'s
scripts, 8 threads). The repair on the global routes found 28 slew
violations and inserted 41 buffers in 25 nets, setup before the ECO stage was
-5.8 ps and 12 flavour swaps brought it to +5.4 ps, and the flow's own check
of the final layout found no pin over a slew, capacitance or fanout limit.
Its sign-off run (``--record``) gave::

  PASS  electrical   19 of 19 items passed, 410 s
  PASS  ir           2 of 2 items passed, 948 s
  PASS  rtl          6 of 6 items passed, 1026 s
  SIGNOFF PASS crg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============  ===============
Figure (sign-off)                      Release 1.0      Commit 254c334   Commit 888b180
=====================================  ===============  ===============  ===============
Verdict                                OPEN (``rtl``)   FAIL             PASS
``rtl``                                fail             pass             pass
Setup slack, every mode                +7.4 ps          +5.1 ps          +5.4 ps
Hold slack, every mode                 +11.1 ps         +9.6 ps          +9.4 ps
Pins over the slew limit               0                17 (FF)          0
Clock pin slew at TT                   22.4 ps          23.5 ps          23.0 ps
Static IR drop (limit 0.4%)            0.39%            0.519%           0.297%
Mutants caught (all, control)          27 and 15        27 and 15        27 and 15
Synthesized cells                      45,125           45,118           45,118
Placed cells                           46,286           46,260           46,308
Die                                    14,321 um2       14,413 um2       14,413 um2
=====================================  ===============  ===============  ===============

The worst VSS drop is now 2.08 mV, at the same buffer, which stands four
rows lower. ``signoff run --release`` then passed on the same layout, with
every figure of ``runs/signoff.csv`` that the ``--record`` run wrote::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS crg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture of this partition is ``runs/img/crg_part_final.png`` of
commit ``80004b6``.

Top on the new partition
------------------------

A top was built on the partition of commit ``888b180`` by the same scripts
at 8 threads. Its repair on the global routes, with the 35% margin against
the flow's own 250 ps target at the top, found 275 slew violations and
inserted 402 buffers in 240 nets. Detailed routing ended with no violation,
with setup at +35.7 ps and hold at -8.4 ps (FF) before the ECO stage.

The ECO stage then stopped twice inside OpenSTA while it chose cells to slow
for hold, once on an assertion in ``Path::prevArc`` and once with a
segmentation fault in ``PathExpanded::expand``. Its loop held the path ends
of ``find_timing_paths`` while it asked for each pin's setup slack and swapped
cells, and both free the search's path storage that a path end points into.
The loop now copies each path's output pins first and swaps only once it has
chosen every cell of the pass (commit ``12756e1``). The stage then swapped
four flops to RVT (three of the grant merger's ``out_data`` and one of the
grant buffer), and hold at FF went from -8.4 to +2.5 ps, with setup at
+27.4 ps.

A sign-off run of this top, without ``--record``, passed every item but two::

  PASS  rtl          7 of 7 items passed, 2528 s
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row sutlej_crg:levels: remove the row
  FAIL  record       25 of 26 items passed, 0 s
          fail cell_area_um2: 4744.3, recorded as 4624.1 (within 92.5)
  SIGNOFF FAIL sutlej_crg (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The ``rtl`` item passed with the narrowed ``[[retimed]]`` entry. The
``levels`` row was removed from ``signoff/pending``. The top's cell area is
2.6% over release 1.0's recorded figure, which its 402 repair buffers
explain, and a ``--record`` run renews it. Setup was +27.5 ps and hold
+2.1 ps over every mode in this run.

Since this record
-----------------

The items that this record left open were closed in release 1.1 (run record
Clean sign-off run and release 1.1): the partition's core is held at
release 1.0's size, both levels were built again and pass sign-off, the
top's ``rtl`` item passes with the narrowed ``[[retimed]]`` entry, and the
own checks over both levels pass.
