RTL freeze
==========

The RTL is frozen at commit 2354856, the last change that the first whole
sign-off runs called for (the requantizer's row assembly written with fixed
byte selects, runs/signoff_first.rst). Every later layout and sign-off run
uses this RTL, and the whole sign-off passed on it (runs/signoff_pass.rst).

A later change to rtl/ needs a reason from a report, a review or a failing
test, named in its commit and in a record here. Coverage (99.0% of lines and
99.2% of branches) and mutants run in CI from this commit on.
