# Bad settings for the outline check: the derivative sized for 55%
# utilization, whose box is over the die goal
CORE_UTILIZATION = 55
