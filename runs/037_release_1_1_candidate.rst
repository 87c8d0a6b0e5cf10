037: release 1.1 candidate, make signoff of the three attempts together
=======================================================================

Run 037 is ``make signoff`` in a fresh clone of commit c2336ee with an empty build folder, at 8 threads
(``FLOW_THREADS=8 JOBS=8``), started at 20:08. It carries the three attempts at release 1.1's margins: the clock
tree balanced at build (record 033, run 034), the ECO's trim on the extracted wires with 30 ps of setup kept in
its first hold pass (record 035), and the register files trimmed by clock net (record 036). The ECO's second
pass buffers every endpoint below 8 ps of hold, against 6 ps in run 034. The top's recorded cell area was
renewed from run 034's sign-off before the run.

The run had not finished when this record was written.
