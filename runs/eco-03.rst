Run eco-03: port timing against the sign-off's reference
========================================================

Port delays count from the register nearest the mean clock arrival.
The sign-off picks that register in a session for each corner, while
the ECO timed all three corners in one session and picked one register
for all. The ECO covered the difference with an assumed hold margin of
8 ps (run eco-01), and route-02 still signed off with +2.4 ps of hold
at SS and +2.7 ps at FF, both on ``acq_data[12]`` into the
pass-through's first stage.

Change
------

``eco.tcl`` now starts one session per corner with the mode's own
constraints and the routed database's extraction
(``port_reference.tcl``), as a sign-off timing session reads them, and
takes from each the reference register, the mean arrival and the worst
setup and hold slack of every port group. It then moves each group's
port delays in its own session by the largest amount by which it reads
better than the single-corner sessions, and fails if any group still
reads more than 0.5 ps better. The hold margin is the plain 5 ps of
the earlier stages.

Result
------

In the ECO of run route-03, the single-corner sessions picked the same
reference register and mean as the sign-off at each corner (at SS
``g_lane[1].u_lane.a_word[56]_reg`` at 251.9 ps). The ECO's own session
sat 5.1, 4.1 and 3.3 ps after the mean at SS, TT and FF, and 205 port
delays moved by 4.8 ps (inputs, hold) and 5.3 ps (outputs, setup).
The ECO then inserted 40 hold buffers and routed with 0 markers in
569 s at 8 threads.

The table gives the worst slack of each port group in ``func`` on the
final database of route-03, timed again in one session for each corner
with the sign-off's reference; reset has no hold path.

=============  ========  ========  ========  ========  ========  ========
Group          SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=============  ========  ========  ========  ========  ========  ========
acquisition    +280.3    +29.7     +352.0    +17.9     +386.5    +7.8
result_ready   +76.7     +57.4     +156.6    +35.8     +198.4    +25.6
scan_input     +395.9    +41.6     +451.3    +24.4     +484.2    +13.8
reset          +569.4    --        +648.0    --        +688.1    --
pass_through   +285.3    +97.3     +327.3    +65.1     +349.6    +46.2
result         +286.5    +95.1     +340.5    +64.5     +370.5    +46.7
scan_output    +415.4    +59.2     +473.1    +39.7     +505.5    +27.5
=============  ========  ========  ========  ========  ========  ========

All figures in ps. The worst hold of the block at sign-off (signoff run
of route-03) is now +4.7 ps at FF, on a scan link inside lane 1, and
the worst port hold is +7.8 ps at FF on the acquisition inputs, against
+2.4 ps on route-02. Shift mode was not timed per port group.
