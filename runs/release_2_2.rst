Release 2.2 from a clean checkout
=================================

Release 2.2 adds the spare cell groups and the revision code in tie cells to release 2.1's slot,
one layout signed off at 1.1 GHz and at 1.0 GHz with the locked goals. Its release commit,
fd7af75, was cloned into an empty folder, with ``build/`` a new link to an empty folder under
``/var/cache``, and built there with nothing from earlier builds.

make signoff
------------

``make final views check`` and then ``make signoff SIGNOFF_ARGS="-j 10"`` built the layout once,
from the RTL to GDS and views, and ran the whole sign-off of the 1.1 GHz grade, that of the
1.0 GHz grade and the project's own checks, one after the other. The layout took about 6
minutes, and the sign-offs and checks MAKE_MINUTES minutes, with a CI run sharing the machine for
part of it. It ended with exit code 0::

MAKE_SIGNOFF_LINES

Both records equal ``runs/signoff.csv``, which the whole runs ``release_2_2_a`` and
``release_2_2_a_1000`` wrote: setup +27.7 ps at SS and 63.83 mW at 1.1 GHz, setup +118.7 ps and
58.60 mW at 1.0 GHz, hold +9.8 ps at FF in both, and 9,668.6 um2 of cells. The final DEF, the
final netlist and both timing models are byte-identical to those of the working build at commit
d9de874, and the abstract equals release 1.2's.

Release bars
------------

RELEASE_LINES

CI
--

``.ci/run`` passed in clean clones with an empty ``HOME``: 1,396 s (13 steps) on fd7af75, on a
machine shared with a whole sign-off and the clean build, of which 663 s went to the proofs one
step after another, and 892 s (14 steps) on 9d89334, which starts the proofs in the background
before the sign-off step, on a machine shared with this record's whole sign-off.
