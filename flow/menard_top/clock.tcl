# menard_top clock tree: not built yet, the placed top is timed with ideal clocks
