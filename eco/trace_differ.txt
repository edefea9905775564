+test=random,+seed=1 845 753 the write of engine 1 on page 12:1004, taken at edge 477, attached to the read-only run of tag 11, so the page is held at that tag's map-done of edge 730 and the replay that the base offers at cycle 753 waits for the upgrade
+test=random,+seed=2 867 772 the atomic of engine 7 on page 21:102d, taken at edge 497, attached to the read-only run of tag 18, so the page is held at that tag's map-done of edge 734 and the replay that the base offers at cycle 772 waits for the upgrade
+test=random,+seed=3 692 617 the atomic of engine 9 on page 30:1023, taken at edge 479, attached to the read-only run of tag 1, so the clear of that tag's map-done of edge 605 holds the page and queues its upgrade descriptor, which takes sequence 30, and the run of page 30:100a that the base issues at cycle 617 waits behind it
+test=reset_core 804 716 the write of engine 14 on page 60:101e, taken at edge 527, attached to the second page of the read-only run of tag 21, so the page is held at that tag's map-done of edge 699 and the replay that the base offers at cycle 716 waits for the upgrade
+test=reset_apb 3434 3054 the write of engine 13 on page 71:1000, taken at edge 2184, attached to the read-only run of tag 21, so the page is held at that tag's map-done of edge 3015 and the replay that the base offers at cycle 3054 waits for the upgrade
