Betanzos-FVC
============

Betanzos-FVC is the flow verdict cache and holding-queue engine for one 800GbE port of
the firewall chip, built in ASAP7 at 1.2 GHz. It hashes each packet's flow key, answers
from a four-slice verdict cache, holds the packets of flows under inspection in arrival
order until their verdict is installed, and counts packets and bytes per class.

* `Specification <specification.rst>`_ gives the design, its floorplan, clocking and
  power, and the budgets behind its main sizes.
* `Interface <interface.rst>`_ gives the ports, the registers and the outcome wherever
  requests meet, fully enough to verify from.
* `Integration notes <integration.rst>`_ are for the chip team.
* `Holding and release protocol models <models.rst>`_ give the two Murphi models, what they
  check and leave out, and the decisions and directed tests that came from them.
* `Design review <design_review.rst>`_ keeps the review's findings and the tests that
  cover them.

``make doc`` checks that every page parses.
