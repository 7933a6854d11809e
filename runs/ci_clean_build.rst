.. =====================================================================
.. ci_clean_build.rst
.. Clean build in CI routed the lane differently
.. =====================================================================

=======================
Clean build of the lane
=======================

The CI command was run in a fresh clone with an empty home folder. Every
step passed up to the top's early sign-off, which needs the lane's
timing views and so routes the lane. There the lane's ECO stage stopped
with two shorts (RCX-0577), after a detailed route of 702 s where the
signed-off lane had taken under a minute, and with setup at -81 ps.

The databases of both builds were equal through detailed placement and
differed from the clock tree on. The clean build's clock-tree log read
only the slow libraries. Make passes a target's own settings on to the
prerequisites that it builds on the way, so the view stages' single
corner and view constraints, and the top synthesis' settings, reached
the lane's clock tree, route and ECO stages. The signed-off lane had
been built stage by stage and never met this. Every stage setting in the
Makefile is now private to its own target.

After the fix the CI command passed in a fresh clone with an empty home
folder, 8 passed and 0 failed in 17 minutes, and the clean build's lane
clock tree, routed ECO and final DEF were byte for byte those of the
signed-off lane.
