route_7: make signoff from a clean checkout of the current flow
===============================================================

route_7 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh
clone of commit ``dd3707e`` beside the locked limits, with an empty build
folder. It carries what came after route_5: each clock gate's clkbuf_16
driving the gate's registers, the 142 trunk nets found from the netlist and
locked, the trunk pre-route off, the met5 straps in pairs 1.6 um apart, the
scan lockup latch kept off synchronizers and the configuration's pattern for
it. Two faults stopped it on the way, and the clone was moved each time to
the commit that fixed the fault (flow changes only, from the stage named):

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - What happened
     - Fix
   * - ``dd3707e``
     - global route
     - the repair after global route ran over 15 minutes on its first
       iteration and was stopped. The 142 trunk nets carried the double rule
       through the global router
     - ``2be0207``: the nets left to the routers go without the rule until
       the detailed router, as route_3's 30 trunk nets did. The stage then
       took 232 s
   * - ``2be0207``
     - detailed route
     - the stage ended with a segmentation fault (exit 139) after 1,611 s, at
       the second detailed route that follows the antenna repair. That repair
       had been followed by taking diodes off the trunk nets in the same
       session
     - ``d74fdc6``: the trunk nets keep their diodes after detailed route
   * - ``d74fdc6``
     - detailed route onwards
     - see below
     -

Synthesis, placement, scan, the clock tree and the trunk stage ran at
``dd3707e`` and again at ``2be0207`` (its change to the stage helpers restamped
them, with the same results). The tree stage inserted 195 hold buffers
(278 endpoints under the margin, 577 buffers in route_4), all 84 clock gates
drive their registers from their clkbuf_16, and the scan stage put the
pclk flops in chain 3 behind one lockup latch. Global route ended with no
overflow and no net outside the trunk with a met5 guide, at +0.098 ns setup
(ss) and +0.108 ns hold (ff) after repair, with 3,312 diodes.

The detailed route at ``d74fdc6`` ended the same way, after 1,373 s. Both
times the stage's log was overwritten by the next step of ``make signoff``
(which started the stage again) before the fault's location was read, so the
run was stopped and the route stage was run twice more by hand on route_7's
global-route database, at seven threads each, side by side: once as it was
(r7a) and once with the double rule taken off the 142 trunk nets (r7b). Both
finished the first detailed route with 0 violations (22 minutes) and then
ended with a segmentation fault inside the antenna repair that follows it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 49 net violations.
    [INFO GRT-0012] Found 108 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)
     4# grt::RepairAntennas::insertDiode(...)
     5# grt::RepairAntennas::repairAntennas(odb::dbMTerm*)

The fault is therefore in the repair's placement of a diode, not in the
detailed router, and the trunk's double rule does not cause it. route_5 ran
the same repair after detailed route without a fault (38 nets then). Which pin
the repair trips on was not found. The differences from route_5 are the 142
locked trunk nets and cells released from dont_touch for the repair, the clock
gates' clkbuf_16 (54 placed FIRM over their gates) driving 16 registers each,
and the met5 straps in pairs.

.. list-table:: route_5 and route_7 at the stages route_7 reached
   :header-rows: 1

   * - Figure
     - route_5 (``0c3f82e``)
     - route_7
   * - trunk nets, found from the netlist
     - 33
     - 142 (locked, kept from repair)
   * - hold buffers at the tree stage
     - 577 (route_4, same inputs)
     - 195
   * - flop before the scan lockup latch
     - ``u_apb_flush_sync/first_stage``
     - ``u_apb_flush_sync/q``
   * - global route overflow, nets outside the trunk with a met5 guide
     - 0, 0
     - 0, 0
   * - setup / hold after global-route repair
     - not recorded (route_4: +0.169 / +0.104 ns)
     - +0.098 / +0.108 ns
   * - diodes at global route
     - 3,201 (route_4)
     - 3,312
   * - antenna nets after the first detailed route
     - 38 (route_4)
     - 49 (r7b)
   * - route stage
     - finished
     - segmentation fault in the antenna repair

Neither the ECO, the final stage, the hand-off views, the project's checks
nor the sign-off run was reached, so route_7 has no verdict and no figure
beyond those above.
