==================
CI run time
==================

The requirements aim CI at 20 minutes. The first trial ran its 13 steps one
after another and took about 26 minutes. The steps fall into three groups
that share nothing but the checkout: the function checks of both levels
(lock, lint, testbench, coverage), the mutants, and the partition's flow
through placement with the early checks that follow from it. ``.ci/run`` now
runs them as three lanes side by side. Each step writes its verdict to a
file of its own, the lanes' output is printed when each lane ends, and the
tally counts every step named in ``.ci/steps.sh``, so a step that leaves no
verdict counts as failed.

A clean clone of commit 58920a3 with the two-lane change applied, run
with an empty ``HOME`` while the machine carried the partition's detailed
route and four other jobs (load average about 23), passed all 13 steps in
1,033 s with two lanes (the mutants then shared the function lane):

.. list-table::
   :header-rows: 1

   * - lane
     - steps and seconds
     - lane total (s)
   * - function
     - lock 0, lint 7, port_function 90, rip_function 87, mutants 537,
       port_coverage 172, rip_coverage 139
     - 1,032
   * - flow
     - port_flow 292, port_gated 1, flow_bad_inputs 38, port_early 66,
       rip_synth 165, rip_early 97
     - 659

With the mutants in a lane of their own, the longest lane is the flow lane
at about 11 minutes on that loaded machine. The three-lane version was not
timed as a whole.

The tally was seen to fail on bad inputs, by hand in a scratch folder with
the same ``.ci/run`` and a steps file of its own: a lane with a failing step
gave "2 passed, 1 failed", and a lane killed before its step ran gave
"1 passed, 1 failed" with "1 steps without a verdict", exit status 1.

On a clean clone of commit 163ad87 with an empty HOME (27 December, beside
the top's detailed route at 14 threads): 14 passed, 0 failed. Step times
in seconds: lock 0, lint 6, signoff_steps 10, port_function 96,
rip_function 138, port_coverage 117, rip_coverage 117, mutants 380,
port_flow 277, port_gated 0, flow_bad_inputs 43, port_early 25, rip_synth
75, rip_early 28.

On a clean clone of commit 745dbc2 with an empty HOME (27 December, beside
the partition's detailed route at 8 threads and a top trial at 6): 14
passed, 0 failed. Step times in seconds: lock 0, lint 6, signoff_steps 10,
port_function 120, rip_function 179, port_coverage 170, rip_coverage 153,
mutants 445, port_flow 304, port_gated 0, flow_bad_inputs 52, port_early
46, rip_synth 94, rip_early 35. The clone of commit 2c64dcb before it had
failed port_flow (259 of 869 M6 tracks free, under the 30% of the
partition's placement check) and with it rip_synth and rip_early, which
read the partition's early views.

On a clean clone of commit 28efc94 with an empty HOME (28 December, beside
the top's build at 14 threads): 14 passed, 0 failed, with the top's
mutant survivors 26 and 102 as before. Step times in seconds: lock 0,
lint 5, signoff_steps 11, port_function 102, rip_function 121,
port_coverage 140, rip_coverage 126, mutants 381, port_flow 226,
port_gated 0, flow_bad_inputs 54, port_early 37, rip_synth 71, rip_early
27.

On a clean clone of commit a3a115c with an empty HOME (28 December, on a
new machine, beside the partition's clock tree stage at 4 threads): 14
passed, 0 failed. The top's mutant draw changed with the starvation mend:
survivors 21, 23 and 29 of the whole draw and 100 and 103 of the control
set, all in the limits. Step times in seconds: lock 1, lint 13,
signoff_steps 10, port_function 373, rip_function 548, port_coverage 385,
rip_coverage 325, mutants 1,069, port_flow 968, port_gated 1,
flow_bad_inputs 91, port_early 50, rip_synth 133, rip_early 60. The
testbench's runs each build one C++ file of 15.7 MB, which takes most of
these times on this machine (25 minutes for `make tb-build` alone).

On a clean clone of commit 5649f3c with an empty HOME (28 December,
beside the partition's global route at 4 threads): 14 passed, 0 failed.
The top's mutant survivors are 21, 23 and 29 of the whole draw and 103 of
the control set; 100 is now killed by the dropped packet check on an idle
port. Step times in seconds: lock 1, lint 13, signoff_steps 11,
port_function 260, rip_function 355, port_coverage 369, rip_coverage 355,
mutants 727, port_flow 599, port_gated 1, flow_bad_inputs 81, port_early
50, rip_synth 130, rip_early 50.

On a clean clone of commit 2041539 with an empty HOME (29 December, on a
new machine, beside the partition's placement and clock tree stages at 8 threads): 15
passed, 0 failed, with the new step slew_report. The top's mutant
survivors are 21, 23 and 29 of the whole draw and 103 of the control set,
as on commit 5649f3c. Step times in seconds: lock 1, lint 13,
signoff_steps 10, slew_report 8, port_function 225, rip_function 274,
port_coverage 261, rip_coverage 233, mutants 647, port_flow 619,
port_gated 2, flow_bad_inputs 92, port_early 62, rip_synth 152, rip_early
59.

On a clean clone of commit b39d0e0 with an empty HOME (30 December, beside
the partition's clock tree and global route stages at 8 threads): 15
passed, 0 failed. The top's mutant survivors are 21 and 28 of the whole
draw and 105 and 106 of the control set. Step times in seconds: lock 1,
lint 15, signoff_steps 10, slew_report 8, port_function 242, rip_function
277, port_coverage 274, rip_coverage 237, mutants 648, port_flow 693,
port_gated 1, flow_bad_inputs 94, port_early 50, rip_synth 139, rip_early
56.

On a clean clone of commit 4a0b306, with the testbench case ``alloc_pick``,
with an empty HOME (30 December, beside the partition's global route at 8
threads): 15 passed, 0 failed, with the same four mutant survivors as on
commit b39d0e0, and ``alloc_pick`` 526 cycles against its 1,008 in both
levels' ``contention`` runs. Step times in seconds: lock 1, lint 16,
signoff_steps 10, slew_report 8, port_function 267, rip_function 308,
port_coverage 295, rip_coverage 295, mutants 684, port_flow 722,
port_gated 2, flow_bad_inputs 109, port_early 63, rip_synth 172, rip_early
69.
