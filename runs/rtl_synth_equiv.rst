RTL against the synthesized partition netlist
=============================================

This check stood in for the sign-off ``rtl`` item of ``crg_part`` while that
item failed on the release 1.0 layout, and it was removed once the item
passed. The failure came from the names that synthesis gave the flops of
widened register arrays, not from the command (run record RTL register names
through synthesis). The record below describes the check as it was at commit
``03ded0a``. It proved that the partition's RTL equals its synthesized netlist
``build/crg_part/1_synth.v``. The sign-off ``equiv`` item proves the final
netlist equal to that same synthesized netlist, so the two together cover the
RTL against the final netlist.

What the check proves
---------------------

``scripts/equiv/rtl_synth.tcl`` reads the RTL as synthesis does: the block's
``setup.tcl`` gives the files and the top, ``read_slang`` reads them, and the
word-level steps of ``flow/lib/synth.tcl`` run up to ``splitnets``,
``rename -wire t:*DFF*`` and ``opt_clean -purge``. ``dffunmap`` then turns
enables and synchronous resets into logic ahead of plain flops. The result is
the reference. The netlist is read with the functional models of the ASAP7
cells (``read_liberty`` without ``-lib``), and a warning while it is read
fails the check.

The SS, TT and FF files of the LVT and SLVT flavours give every cell the same
function strings, so the check reads the SS files that synthesis maps to. The
SEQ files hold clock gates without a function. They are skipped, and a
netlist that used one would fail to elaborate.

Registers are matched by name. Synthesis names each flop after its register
and the type that the register had before mapping (for example
``cfg_drain_q$_SDFF_PN0_``), and the check strips that suffix on both sides.
Clock net and clock edge of every register are compared as connections.
Every register must be matched one to one, with the same clock, before the
proof starts.

Both designs are then cut at the same points, which turns the proof into a
combinational one:

- Each flop drives a new output ``register_next.NAME``, and the flop's
  readers read a new input ``register_q.NAME`` instead. The netlist's flops
  store the inverted bit (``DFFHQNx1``), so two inverters sit behind their
  ``QN`` and the output carries the stored bit, as in the RTL.
- Each ``fakeregfile_128x64`` macro is removed. Its input pins become outputs
  ``macro_input.INSTANCE.PIN`` and its output pins become inputs
  ``macro_output.INSTANCE.PIN``.
- Every flop left after flattening, including those inside the cells'
  functional models, passes its input straight through, so each
  ``register_next`` output is the register's next state.

Any other cell than plain logic left after this step (a latch, an
asynchronous flop, a black box) fails the check, and so does a port that
only one of the cut designs has. ``miter -equiv -make_outputs`` pairs the
outputs of both designs by name over shared inputs, and the miter is written
as an AIG in which each compared point is a pair of outputs, gold then gate.
Undefined bits of the RTL become free inputs, which can only make the proof
fail. ``yosys-abc`` runs ``&cec -m -d`` on this dual-output miter. Its first
engine may hand what is left to its second engine, and only the last verdict
``Networks are equivalent`` passes.

The script counts the compared points by kind and fails unless there is one
register point per matched register, one macro point per macro input bit and
one point per output bit. It also fails unless ABC reads twice as many
outputs as there are points, and unless every output in the AIG's map pairs
gold with gate on one point. ``write_aiger`` leaves constant outputs out of
its map, so a point missing from the map is one that is constant in both
designs (listed in ``constant_points.txt``). A disproof names the point of
the output pair that ABC reports. A time-out (600 s by default, set with
``EQUIV_ABC_SECONDS``), a non-zero exit of ABC, a missing file or a log
without a verdict fails the check. The last line is ``rtl_synth: PASS`` or
``rtl_synth: FAIL`` with the counts.

How it is run
-------------

``make check-rtl-synth`` proves ``build/crg_part/1_synth.v``. Give
``EQUIV_NETLIST`` for another netlist and ``CHECK_DIR`` for another output
folder (default ``build/checks``, results in ``$(CHECK_DIR)/rtl_synth``).
``make check-rtl-synth-bad`` copies the netlist, damages the copy with each
``tests/cases/rtl_synth_bad_*.sed`` and expects the proof to fail with the
line that the case names in its ``# expect:`` comment.

Run on the current netlist
--------------------------

The run read ``build/crg_part/1_synth.v`` of the current layout, with the
outputs in a scratch folder::

    make -f scripts/equiv.mk CHECK_DIR=<scratch folder> check-rtl-synth

The check passed while the bad cases ran beside it. ``&cec`` proved 18,059
internal equivalences with 21,922 SAT calls and reduced the miter to
nothing.

==============================================  ===========
Figure                                          Value
==============================================  ===========
Registers in the RTL and in the netlist         6,203 and 6,203
Registers matched by name, same clock and edge  6,203
Macros matched (``fakeregfile_128x64``)         4
Compared points                                 6,872
Register points                                 6,203
Macro input points                              584
Output points                                   85
Points constant in both designs                 260
Miter inputs                                    6,656
Undefined bits of the RTL made free             69
Miter size                                      184,428 AND nodes
Points that differ                              0
Reading, cutting and writing the miter          92 s
Proof (``yosys-abc``, ``&cec -m -d``)           9 s
Whole target (wall clock)                       103 s
Peak memory                                     1.9 GB
==============================================  ===========

The 260 constant points are the 256 ``wmask_in`` bits of the four macros
and the four ``scan_out`` bits, which synthesis leaves constant because
scan chains are stitched later. The 69 undefined bits are ``1'x`` inputs of
the read multiplexer of ``crg_part_csr.sv``. The proof passed with them
free, so no compared point depends on them.

Bad cases
---------

Each case damages a copy of the netlist with ``sed``. The three cases ran on
``crg_part`` with ``make -f scripts/equiv.mk CHECK_DIR=<scratch folder>
check-rtl-synth-bad`` in 3 min 56 s, and each failed with its expected
line.

================================  ==========================================  ==============================================================
Case                              Damage                                      Result
================================  ==========================================  ==============================================================
``rtl_synth_bad_gate``            first ``XOR2x2`` becomes ``XNOR2x2``        differs: ``register_next.g_pend[0].u_arb.head_row[6]``
``rtl_synth_bad_macro_pin``       ``ren_in`` of ``g_outs[0]``'s macro taken   differs: ``macro_input.g_outs[0].u_bank.u_regfile.u_macro.ren_in``
                                  from the write enable
``rtl_synth_bad_register_name``   flop of ``cfg_drain_q`` renamed             unmatched: ``cfg_drain_q`` only in the RTL, no proof run
================================  ==========================================  ==============================================================

A run with ``EQUIV_ABC_SECONDS=2`` failed with ``yosys-abc stopped after 2 s
without a verdict``, and a run on a missing netlist failed with ``missing
file``.

Engines tried
-------------

The first version of the check proved each point with ``equiv_simple -seq
1`` and ``equiv_induct``. It had no verdict after 51 minutes, because a few
hundred points have cones of thousands of cells (the row select ``op_row``
of each bank arbiter took 23 to 132 s a bit), and point-by-point SAT finds
none of the equivalent nodes inside them. ``equiv_simple -short``,
``freduce`` and ``equiv_induct`` over the whole module were slower.
``&cec`` sweeps the whole miter for equivalent nodes at once, which takes
seconds. The same cut designs, written as one miter with a single
``trigger`` output and given to ABC's ``iprove``, were also found equal
(unsatisfiable in 23 s). That second engine is not part of the check.

What the check does not cover
-----------------------------

- Scan stitching, placement, clock tree, repair and the ECO stage. The
  sign-off ``equiv`` item of the final netlist against the synthesized one
  covers them, and it is not part of this check.
- ``read_slang`` and the word-level steps of Yosys. The reference is made by
  the same front end and the same commands as the netlist, so an error in
  them would be in both. The check covers flop mapping, logic mapping by
  ABC, tie cells and buffers.
- ``dffunmap`` and the functional models read by ``read_liberty``, which
  both sides rely on.
- The macros' function, which is cut away on both sides. Their inputs are
  compared and their outputs are shared inputs of the miter.
- Don't-care values. Undefined bits of the RTL are free inputs, so a point
  that depends on one would fail instead of passing.
- Reset sequences. Registers are compared state for state, which is stronger
  than equivalence from reset but fails on a legal retiming or a re-encoded
  state machine (synthesis runs with ``-nofsm``).
- Internal wires. Only registers, macro pins and outputs are compared, and
  ABC finds the internal equivalences itself.
