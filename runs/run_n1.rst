Runs N1A and N1B: release 1.1's first clean runs
================================================

N1A and N1B are two clean runs of commit a978b59, the first commit with
release 1.1's gated RTL and its flow: ``make gds`` and then ``make
handoff``, each in a fresh clone with an empty build folder, side by side
from 14:42 on the machine's clock, N1A pinned to cores 0 to 7 and N1B to
cores 7 to 14, at the flow's fixed thread counts (four, eight in detailed
routing). Other runs shared the cores: probe M2's last stages, the tree
probes, the mutant runs and CI. Neither run went through the signoff
command.

The commit's trunk is the third version in the record "Gated clk_cmp
tree: X10 and X11" (3 x 6 x 4, gates weighing 8 sinks), and the flow holds
the repair stage's mirroring in a session of its own (record "Repeatable
flow: K, M1 and M2").

Repeat
------

RESULT_REPEAT

Results
-------

RESULT_FIGURES
