# The draw inverts the test of a wanting group after the last pick's group,
# so the search takes the other word when one exists.
113s/if (|ahead ? ahead\[group\] : summary\[group\]) begin/if (!(|ahead) ? ahead[group] : summary[group]) begin/
