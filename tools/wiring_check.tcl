# Wiring faults of the filled layout, by metal alone
# The flow results check reads this line from the finishing step's log.
puts "wiring faults [check_wiring]"
