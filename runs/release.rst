Clean sign-off run and release 1.0
==================================

These runs built both levels from a clean checkout and judged them by the
release bars. Release 1.0 is the partition's layout of the scripts of commit
``fc40054`` and the top's of commit ``233d806``, whose stage stamps equal
those of the release commit. Neither level is signed off, because sign-off's
``rtl`` item of the partition fails, and the top's ``levels`` item follows
from the partition's verdict. Every other check at both levels passes. The
``rtl`` failure was listed as a fault of the command (a ``tool:`` row in
``signoff/pending``) when these runs were made. Its cause was later found in
the project's synthesis, which named the flops of widened register arrays
after memory words (run record RTL register names through synthesis).

Clean run
---------

``make signoff`` ran once, in a fresh clone of commit ``233d806`` with an
empty build folder, at 8 threads::

  make THREADS=8 SIGNOFF_ARGS=--record signoff

=====================================  ==========  ========  ===================================
Step                                   Started     Ended     Result
=====================================  ==========  ========  ===================================
Partition to GDS                       16:12       17:09     done
Partition views                        17:09       17:11     done
Top to GDS                             17:11       18:01     done
``signoff`` of ``crg_part``            18:01       18:16     OPEN, 26 passed, open: ``rtl``
``signoff`` of ``sutlej_crg``          18:16       18:44     OPEN, 27 passed, open: ``levels``
Own checks with their bad cases        18:45       21:12     every check passed, see below
=====================================  ==========  ========  ===================================

The run is deterministic at a fixed thread count. Its partition matches the
build cache's layout byte for byte from synthesis to the routed and ECO
databases and the final netlist. Its top matches at the synthesized netlist,
the placed, clock tree and routed databases and the final netlist, while the
global route database differs in its bytes. The GDS and SPEF files differ
only in the dates that they carry. In the clone, ``lock`` is not
applicable, because the locked limits are compared only where the lock
folder stands beside the project, and ``record`` writes the figures
(``--record``) without comparing them.

The run took 300 minutes and ended with ``signoff: every step passed``.
That line only says that no step ended in an error, because ``signoff``
exits without an error on OPEN, and both runs end OPEN on the rows of
``signoff/pending`` alone. The Makefile now says so in that line. Its ``--record``
wrote the same figures as the top's run in the build cache, which
``runs/signoff.csv`` holds. The own checks ran one after another, and each
ran with its bad cases on the same layouts in the build cache as well (2 to 4
threads each, side by side). ``make signoff`` at commit ``233d806`` did not
yet hold ``check-rtl-synth``, which ran in the build cache alone.

=================  ====================  ====================  ======================================================
Check              Clean run             Build cache           Figures
=================  ====================  ====================  ======================================================
check-fourstate    pass, bad case fails  not repeated          no control output unknown after reset
check-clamps       pass, bad case fails  not repeated          nothing past the clamps unknown, every byte requested
check-scan         pass, bad case fails  pass, bad case fails  18 chains, ``pwr_sw_req`` held at 1
check-ir           pass, bad cases fail  pass, bad cases fail  VDD 0.73%, VDD_SW 0.47%, VSS 0.70% (limit 3%)
check-utilization  pass, bad cases fail  pass, bad cases fail  55.0% of the partition's core, SLVT 9.6% and 0.0%
check-flat-timing  pass, bad cases fail  pass, bad cases fail  setup +4.6 ps (SS), hold +3.7 ps (FF), every mode
check-clocks       pass, bad cases fail  pass, bad cases fail  skew 67.4 ps across the block, insertion 404.6 ps (SS)
check-upf          pass, bad cases fail  pass, bad cases fail  13 checks
check-bist         pass, bad cases fail  pass, bad cases fail  March C- on 18 macros through the TAP
check-rtl-synth    not in that commit    pass, bad cases fail  6,872 points equal
=================  ====================  ====================  ======================================================

Release runs
------------

``signoff run --release`` ran at both levels on the same layouts in the
build cache, the partition first, since the top's ``levels`` item reads the
partition's verdict. A release allows no open item, so the rows of
``signoff/pending`` count as failures there::

  SIGNOFF FAIL crg_part (not signed off): 28 passed; failed: rtl
  SIGNOFF FAIL sutlej_crg (not signed off): 29 passed; failed: levels

========================  ==========================  ==========================
Check                     ``crg_part``                ``sutlej_crg``
========================  ==========================  ==========================
Passed                    28                          29
Failed                    ``rtl`` (``tool:`` row)     ``levels`` (the partition)
Record                    25 of 25 figures within 2%  26 of 26 figures within 2%
Setup slack, every mode   +7.4 ps                     +10.7 ps
Hold slack, every mode    +11.1 ps                    +3.7 ps
Mutants (all, control)    27 and 15                   28 and 17
========================  ==========================  ==========================

The project's own ``make check-rtl-synth`` stands in for the partition's
``rtl`` item. It proves the RTL equal to the synthesized netlist at 6,872
points in 75 s, and sign-off's ``equiv`` proves the final netlist equal to
that netlist (run record RTL against the synthesized partition netlist).
