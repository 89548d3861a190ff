drc-top-seed2: the top's DRC on a second draw of windows
========================================================

``signoff`` runs the DRC deck at the top on 383 of the die's 1,911 windows,
drawn by its seed, and the recording and release runs all used the same draw.
This run is ``signoff run signoff/cgra_top_relu.toml --only drc --seed 2``
on the kept ECO build of release-relu-kept (GDS with the ECO tile), 39 min
at ``-j 14``::

  PASS  drc          3 of 3 items passed, 2347 s
          note: the deck ran on 383 of the die's 1911 windows; --seed draws others
          note: 286214 markers lie in 18 rules that stock blocks break too, and are not judged

No marker lies outside the stock classes, and the GDS again holds every wire,
via, pin and cell of the database. The stock markers fall in 18 rules here
against 17 in the first draw (282,948 markers), so this draw reaches at
least one region of a kind that the first did not. The tool does not list
which windows each draw took, so the overlap of the two draws was not
measured: together they cover between 383 and 766 of the 1,911 windows, and
the rest of the die was still not run through the deck.
