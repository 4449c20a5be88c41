# fail_valid's pin moved up by one M4 track (48 nm) in the reference
s/^\(pin fail_valid M4 [0-9-]*\) \([0-9-]*\) \([0-9-]*\) \([0-9-]*\)$/echo "\1 $((\2 + 48)) \3 $((\4 + 48))"/e
