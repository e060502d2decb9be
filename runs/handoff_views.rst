Hand-off views of the top
=========================

This record compares the top's Liberty view with the layout it was written
from, and states what checks the power intent. The views were written by
``make handoff`` on the top's layout of the sign-off run at commit ``4a794b8``
(``build/sutlej_crg/6_final.odb`` and ``6_final.spef`` of 08:46, run record
Top clock tree and routing) with the partition's views that it was built on
(``build/abstract``, written at 08:08 from the partition's layout of commit
``ffa2137``). The scripts ran on a checkout at commit ``e6f4076`` with the
hand-off scripts added, into a scratch folder through ``HANDOFF_DIR``.

Views against the layout
------------------------

``make handoff-check-views`` times, in func at SS, one port of each
interface class of the top, the one whose setup path is worst on the layout.
The layout session reads the top's final database with its SPEF and the
partition's SS view, as sign-off times the top. The view session links a
wrapper that holds ``sutlej_crg_SS.lib`` as one cell. Both read the
hand-off's ``sdc/func.sdc``. The layout's twelve figures equal the ones in
the top's sign-off run (func, SS) to 0.1 ps.

Slack is in ps. The column Moved is the view's slack with its budgets moved
to the layout's reference, as explained below, and Difference is Moved less
Layout.

========  =====================  =====  ========  =======  =======  ==========
Class     Port                   Check  Layout    View     Moved    Difference
========  =====================  =====  ========  =======  =======  ==========
iqm in    ``iqm_gnt0_ready``     setup  8.2       323.4    35.2     +27.0
iqm in    ``iqm_gnt0_ready``     hold   67.1      -152.5   93.0     +25.9
iqm out   ``iqm_enq1_ready``     setup  125.5     -151.2   137.0    +11.5
iqm out   ``iqm_enq1_ready``     hold   241.3     502.6    257.1    +15.8
fab in    ``fab_gnt_data[17]``   setup  115.5     434.2    146.0    +30.5
fab in    ``fab_gnt_data[17]``   hold   231.0     12.9     258.4    +27.4
fab out   ``fab_req_data[109]``  setup  208.5     -68.3    219.9    +11.4
fab out   ``fab_req_data[109]``  hold   252.2     511.3    265.8    +13.6
reg in    ``reg_wdata[29]``      setup  1,436.6   1,502.8  1,441.0  +4.4
reg in    ``reg_wdata[29]``      hold   59.0      22.6     72.0     +13.0
reg out   ``reg_rdata[23]``      setup  1,392.2   1,339.1  1,400.9  +8.7
reg out   ``reg_rdata[23]``      hold   141.6     195.5    146.1    +4.5
========  =====================  =====  ========  =======  =======  ==========

Timed with the same SDC, the view and the layout do not agree. The view
shows a hold miss of -152.5 ps at ``iqm_gnt0_ready`` and setup misses of
-151.2 ps at ``iqm_enq1_ready`` and -68.3 ps at ``fab_req_data[109]``, which
the layout does not have, and its setup slack at the ``clk`` inputs is
about 315 ps too good. The cause is the reference of the port budgets. The SDC counts them
from ``at_mean_arrival``, the register nearest the mean clock arrival. On the
layout that is ``u_gntbuf.gen_slot[1].copy_data_q[16]$_DFF_P_/CLK``, which
the clock reaches 275.8 ps (early) to 321.7 ps (late) after the edge at the
port. In the wrapper the only clocked pin is the view's ``clk`` pin, at 30.3
to 33.5 ps behind the port's BUFx2 driver, and the insertion to the registers
lies inside the view's arcs. The view therefore raises the setup slack of
every ``clk`` input by 288 ps and lowers its hold slack by 245 ps, and moves
every output the other way. On ``reg_clk`` the shifts are 62 and 49 ps. A
chip that times the block by its view must count the top's budgets from the
block's clock pin plus this arrival.

Moved by the difference of the references, the view is still 4 to 31 ps
optimistic on every path. Two more sessions of both sides, with the derates
removed (``unset_timing_derate`` after the SDC), brought the input paths to
within -2.7 to +7.2 ps. The 5% derates of the SDC do not reach the view's
setup and hold arcs, which are timing checks and not cell delays. The output
paths kept +4.7 to +16.8 ps without derates. The layout's path report shows the
cause to be the clock port's edge: the view's clock-to-output arcs depend on
the load alone and were written with an ideal edge at ``clk``, while on the
layout the port's BUFx2 gives 77.7 ps of slew to the first clock buffer
(548.2 ps from the ``clk`` pin to ``iqm_enq1_ready`` without derates, against
the view's 541.2 ps). Setting no drive on ``clk`` in the sessions did not
change the figures, so this cause was read from the report and not shown by
a run.

The comparison fails a path whose moved slack differs from the layout's by
more than 5% of its clock's period (55.6 ps on ``clk``, 200 ps on
``reg_clk``), the derate that the view leaves out. Its bad case times the FF
view at SS and fails at seven paths, all on ``clk``. The ``reg_clk`` limit is
too wide to catch a wrong corner there.

The view also gives ``clk`` a ``max_clock_tree_path`` of 191.4 ps and a
``min_clock_tree_path`` of 206.2 ps. The first is the arrival at
``u_part1/clk``, which the timer takes for a register's clock pin because
the partition's view has setup arcs to it. The top's own registers see the
clock 216 to 336 ps after the port, 264 ps on average, without derates. A
chip that balances its clock tree by these attributes balances against an
insertion some 60 ps short of the top's mean.

Constraints and parasitics
--------------------------

Each mode's file sources ``common.sdc`` of its level, which sources
sign-off's ``sdc.tcl`` for ``at_mean_arrival``. The hand-off's
``sdc/<mode>.sdc`` holds all three in one file. ``sdc.tcl`` calls OpenSTA's
own commands, so the files are read by OpenSTA and OpenROAD only. Every
mode's copy was read on its level's final database right after the
project's file, and gave the same worst setup and hold slack. The modes of a
level were read one after another in one session, so this shows that the
copy acts as the original does, not each mode's own slack. The top's flow adds
``flow/sutlej_crg/gated_clocks.sdc`` in every mode so that OpenSTA passes the
clock through the gates whose enable is tied high. It is not a mode's
constraint and is not in the hand-off. Its comment says that without it an
OpenSTA session leaves ``u_part0`` and ``u_part1`` unclocked.

The kit's extraction rules (``rcx_patterns.rules``) hold one corner, so
``6_final.spef`` is the only SPEF. The hand-off's SPEF serves SS, TT and FF
alike, and no corner has minimum or maximum RC.

Power intent
------------

No installed tool checks the design against ``upf/sutlej_crg.upf``.

* ``signoff help levels`` lists UPF among what sign-off does not judge,
  together with which supply a cell is on, missing clamps and behaviour with
  a domain off.
* OpenROAD's ``read_upf`` (``make handoff-upf``) stops at the first command,
  ``upf_version``, which it does not know. A scratch copy that kept only the
  commands that its reader knows stopped at
  ``create_power_domain -include_scope`` (STA-0562). Its reader also lacks
  the supply port, supply net, port attribute, port state and PST commands,
  and OpenROAD has no command that compares a database with UPF.
* Yosys, Verilator and Icarus Verilog read no UPF.

A query of the top's final database, run once for this record, found the
supply pins of ``u_part2`` and ``u_part3`` on VDD_SW and those of ``u_part0``
and ``u_part1`` on VDD, the 34 clamps (AND2x2_ASAP7_75t_R) on VDD and VSS,
and no other cell on VDD_SW. The UPF names its clamps in the RTL's hierarchy
(``u_clamp2/gen_bit[0]/u_and``), while the final netlist is flat
(``u_clamp2.gen_bit[0].u_and``), so a tool that applies it to the final
netlist would not find them.

Every rule of the UPF is unchecked. The project's own checks test some of
the behaviour that the rules describe, from their own lists of ports.

.. list-table::
   :header-rows: 1

   * - UPF rule
     - Related check, which does not read the UPF
   * - PD_TOP, and PD_SW with ``u_part2`` and ``u_part3``
     - none (the query above)
   * - Supply ports and nets VDD, VDD_SW and VSS
     - sign-off grid, ir and LVS of each supply net
   * - Domain supplies (VDD_SW the primary power of PD_SW)
     - none (the query above)
   * - Port supplies of ``pwr_sw_req`` and ``pwr_sw_ack``
     - none
   * - Isolation of 17 outputs of each of the pair, clamp 0, enabled while
       ``clamp_enable`` is 0, in the parent, on VDD
     - ``make check-clamps`` (the pair's outputs forced to X while it is
       off), and sign-off's equivalence and RTL checks of the clamps as logic
   * - No isolation of ``inc_data`` and ``csr_rdata``
     - ``make check-clamps``
   * - No level shifters
     - none
   * - Port states, and the PST with ALL_ON and PAIR_OFF
     - sign-off timing of the modes func and pair_off

The same power intent is now read against the top's final layout by
``make check-upf``, an own check that fails on any UPF command it does not
know. It passes on the top of commit ``990ad18`` (13 checks, 34 clamps, the
pair on VDD_SW), and ten bad cases fail it.

Final layouts
-------------

``make handoff`` and ``make handoff-check-views`` ran again on the partition
of commit ``fc40054`` and the top of commit ``233d806``. The check passed.
Its table, in ps at SS in ``func``, gives the view's slack with its budgets
moved to the layout's reference register.

==========  =======================  ======  ========  ========  ========  ==========
Class       Port                     Check   Layout    View      Moved     Difference
==========  =======================  ======  ========  ========  ========  ==========
fab_in      ``fab_gnt_data[54]``     hold    216.5     -42.0     252.9     +36.4
fab_in      ``fab_gnt_data[54]``     setup   128.6     499.8     156.7     +28.1
fab_out     ``fab_gnt_credit``       hold    262.5     573.5     278.6     +16.1
fab_out     ``fab_gnt_credit``       setup   207.2     -126.4    216.7     +9.5
iqm_in      ``iqm_gnt1_ready``       hold    43.3      -223.3    71.6      +28.3
iqm_in      ``iqm_gnt1_ready``       setup   50.1      418.5     75.4      +25.3
iqm_out     ``iqm_gnt1_data[15]``    hold    247.3     555.9     261.0     +13.7
iqm_out     ``iqm_gnt1_data[15]``    setup   120.9     -212.6    130.5     +9.6
reg_in      ``reg_wdata[22]``        hold    57.4      20.9      69.8      +12.4
reg_in      ``reg_wdata[22]``        setup   1438.7    1504.9    1443.4    +4.7
reg_out     ``reg_rdata[28]``        hold    143.8     197.3     148.4     +4.6
reg_out     ``reg_rdata[28]``        setup   1390.5    1337.3    1398.8    +8.3
==========  =======================  ======  ========  ========  ========  ==========

The limit on the difference is 55.6 ps on ``clk`` and 200 ps on ``reg_clk``.
The view stays optimistic by 4.6 to 36.4 ps, for the reasons given above.

