Engine trial synthesis and the lane count
=========================================

Both lane settings were synthesized by the committed flow (``make -C flow engine-synth``), with ``WINDOW_LANES`` set to
2 in a copy of the RTL for the second run (``RTL_DIR``, variant ``lanes2``). Figures are Yosys's statistics at SS, with the
five SRAMs counted at their Liberty area.

=============================  ==============  ==============
figure                         4 lanes         2 lanes
=============================  ==============  ==============
cells                          38,962          34,480
area with macros (um2)         8,582           7,968
standard cells (um2)           5,402           4,788
flip-flops                     6,547           about 6,400
largest well (cycles, bench)   33,370          65,616 (model)
=============================  ==============  ==============

Neither setting comes near the planned 26,000 cells. Two lanes is nearer by 4,500 cells, but it doubles the search time
and misses the locked goal of 36,000 cycles a well by a wide margin, so we keep four lanes. The extra cells are mostly the
path queue (3,166 flops with their insertion logic, about 9,200 cells) and the eleven multipliers of the recursion
(about 16,000 cells with their pipeline), and two lanes removes only five multipliers.

At four lanes the standard cells need 6,180 um2 after placement, which sets the engine width (see the engine width record).
The two-lane figure of 65,616 cycles comes from the engine harness at two lanes against the model's two-lane cases, not
from the official bench, which runs only the committed setting.
