"""The global router's summary lines in a stage log, for the scripts that report overflow."""

import re

# edges over the derated capacity that keep free tracks; the router accepts such a route
OVER_CAPACITY = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
OVER_CAPACITY_TAG = "GRT-9010]"
# the tightest area after the route, against what detailed routing can fill
TIGHTEST = re.compile(r"GRT-9011\] Tightest area .* um: (\d+)% of what detailed routing can fill; "
                      r"(\d+(?:\.\d+)?)% of the die is above 100%")
TIGHTEST_TAG = "GRT-9011]"
