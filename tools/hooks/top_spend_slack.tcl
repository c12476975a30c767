# Top trial S of record r027: setup repair and timed placement give slack beyond the target for area.
set_opt_config -spend_slack 1
