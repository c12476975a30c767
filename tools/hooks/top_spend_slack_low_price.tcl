# Top trial S2 of record r027: as S, with a near miss priced no higher than a far one.
set_opt_config -spend_slack 1 -area_per_period 1.0
