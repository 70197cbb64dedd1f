# The fabric stops offering requests when it switches to rings chosen at random.
s/            random_choice\[s\] = 1;/            fabric_stop();/
