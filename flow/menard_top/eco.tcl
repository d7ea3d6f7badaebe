# menard_top ECO: none yet
