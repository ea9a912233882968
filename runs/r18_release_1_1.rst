R18 and R19 Release 1.1
========================

Release 1.1 adds the compact derivative and the ECO 1 top's whole run to release 1.0. Each attempt was one ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh checkout of the commit under the project's folder, with an empty build
folder and an empty HOME. It rebuilt every level of the base, ECO 1, ECO 2 and the derivative from synthesis to
GDS, ran the whole sign-off of the four lanes side by side and then of the four tops, then the project's own checks
on every revision and the hand-off of three revisions.

R18, first attempt
------------------

At ``6758ff1`` with 4 sign-off jobs a run: 48 of 50 steps passed in 7,610 s. Every whole run gave SIGNOFF PASS with
the release bars. The ECO 1 and ECO 2 four-state steps failed before they started:

.. code-block:: text

   make[1]: *** No rule to make target '/src/design.json', needed by 'signoff-eco1-four-state'.  Stop.

The step rules had been made to take the source folder as an argument (``8531fe7`` and before), and the two
revisions passed ``$(ECO1)/src`` and ``$(ECO2)/src``, which are set further down the Makefile and were still
empty there. ``6ac1c87`` passes the folders by the build path. Both steps then passed on that run's outputs, and
``make -n`` resolves every one of the 50 steps.
