# End of the final report

# Leave before the stock layout pictures. Their worst-path view waits forever
# on a clock load cell with an open output (GUI-0111), and the project draws
# its own picture.
exit
