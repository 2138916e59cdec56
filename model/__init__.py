# Reference model
